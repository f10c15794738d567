# Murphi models of matching and of the pipeline

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) bash $(MODEL_DIR)/run_model.sh

MODEL_MATCHING := $(MODEL_DIR)/matching.m
MODEL_PIPELINE := $(MODEL_DIR)/pipeline.m

MODEL_DRAIN_MATCHING := 'fail:liveness property "the block drains or reaches the admitted stall" violated'
MODEL_IDLE_PIPELINE := 'fail:invariant "an idle pipeline with every queue head waiting is pool exhaustion" failed'
MODEL_MEET := 'fail:invariant "waiting heads do not match each other" failed'
MODEL_HEADER_WAIT := 'fail:invariant "a waiting header can neither match nor reserve" failed'

MODEL_RUNS := \
  model-matching \
  model-matching-window-3 \
  model-matching-lend-always \
  model-matching-release-1-1 \
  model-matching-lend-when-full-only \
  model-matching-lend-without-meet \
  model-matching-wake-without-post-wait \
  model-matching-count-posts-behind-wait \
  model-matching-wait-without-search \
  model-matching-reserve-two-per-post \
  model-matching-reserve-one-short \
  model-pipeline \
  model-pipeline-three-posts \
  model-pipeline-lend-always \
  model-pipeline-release-1-1 \
  model-pipeline-lend-when-full-only \
  model-pipeline-lend-without-meet \
  model-pipeline-wake-without-post-wait \
  model-pipeline-unlock-before-ack \
  model-pipeline-unlock-before-ack-pair \
  model-pipeline-wake-only-after-miss

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)
	@echo "MODEL: $(words $(MODEL_RUNS)) runs as expected"

# matching rules, correct at two window sizes
model-matching:
	@$(MODEL_RUN) matching $(MODEL_MATCHING) 4 pass

model-matching-window-3:
	@$(MODEL_RUN) matching_window_3 $(MODEL_MATCHING) 4 pass \
	  WINDOW=3 SEQUENCE_NUMBERS=3

# headers lend down to 2N at all times, which keeps the drain property here
model-matching-lend-always:
	@$(MODEL_RUN) matching_lend_always $(MODEL_MATCHING) 4 pass LEND_ALWAYS=true

# matching rules, failing variants
model-matching-release-1-1:
	@$(MODEL_RUN) matching_release_1_1 $(MODEL_MATCHING) 1 $(MODEL_DRAIN_MATCHING) \
	  RELEASE_1_1=true

model-matching-lend-when-full-only:
	@$(MODEL_RUN) matching_lend_when_full_only $(MODEL_MATCHING) 1 $(MODEL_DRAIN_MATCHING) \
	  LEND_WHEN_FULL_ONLY=true

model-matching-lend-without-meet:
	@$(MODEL_RUN) matching_lend_without_meet $(MODEL_MATCHING) 1 $(MODEL_MEET) \
	  LEND_WITHOUT_MEET=true

model-matching-wake-without-post-wait:
	@$(MODEL_RUN) matching_wake_without_post_wait $(MODEL_MATCHING) 1 $(MODEL_HEADER_WAIT) \
	  WAKE_WITHOUT_POST_WAIT=true

model-matching-count-posts-behind-wait:
	@$(MODEL_RUN) matching_count_posts_behind_wait $(MODEL_MATCHING) 1 $(MODEL_DRAIN_MATCHING) \
	  COUNT_POSTS_BEHIND_WAIT=true

model-matching-wait-without-search:
	@$(MODEL_RUN) matching_wait_without_search $(MODEL_MATCHING) 1 $(MODEL_DRAIN_MATCHING) \
	  WAIT_WITHOUT_SEARCH=true

model-matching-reserve-two-per-post:
	@$(MODEL_RUN) matching_reserve_two_per_post $(MODEL_MATCHING) 1 \
	  'fail:post cannot reserve without a lend' RESERVE_TWO_PER_POST=true

model-matching-reserve-one-short:
	@$(MODEL_RUN) matching_reserve_one_short $(MODEL_MATCHING) 1 \
	  'fail:post cannot reserve without a lend' RESERVE_ONE_SHORT=true

# pipeline, correct with three headers and with three posts
model-pipeline:
	@$(MODEL_RUN) pipeline $(MODEL_PIPELINE) 4 pass

model-pipeline-three-posts:
	@$(MODEL_RUN) pipeline_three_posts $(MODEL_PIPELINE) 4 pass \
	  HEADERS=2 POSTS=3

# headers lend down to 2N at all times, which keeps the drain property here
model-pipeline-lend-always:
	@$(MODEL_RUN) pipeline_lend_always $(MODEL_PIPELINE) 4 pass LEND_ALWAYS=true

# pipeline, failing variants
model-pipeline-release-1-1:
	@$(MODEL_RUN) pipeline_release_1_1 $(MODEL_PIPELINE) 1 $(MODEL_IDLE_PIPELINE) \
	  RELEASE_1_1=true

model-pipeline-lend-when-full-only:
	@$(MODEL_RUN) pipeline_lend_when_full_only $(MODEL_PIPELINE) 1 $(MODEL_IDLE_PIPELINE) \
	  LEND_WHEN_FULL_ONLY=true

model-pipeline-lend-without-meet:
	@$(MODEL_RUN) pipeline_lend_without_meet $(MODEL_PIPELINE) 1 $(MODEL_MEET) \
	  LEND_WITHOUT_MEET=true

model-pipeline-wake-without-post-wait:
	@$(MODEL_RUN) pipeline_wake_without_post_wait $(MODEL_PIPELINE) 1 $(MODEL_HEADER_WAIT) \
	  WAKE_WITHOUT_POST_WAIT=true

model-pipeline-unlock-before-ack:
	@$(MODEL_RUN) pipeline_unlock_before_ack $(MODEL_PIPELINE) 1 \
	  'fail:invariant "every held entry belongs to a list or an append in flight" failed' \
	  UNLOCK_BEFORE_ACK=true

model-pipeline-unlock-before-ack-pair:
	@$(MODEL_RUN) pipeline_unlock_before_ack_pair $(MODEL_PIPELINE) 1 \
	  'fail:header missed a matching post' \
	  UNLOCK_BEFORE_ACK=true HEADERS=1 POSTS=1

model-pipeline-wake-only-after-miss:
	@$(MODEL_RUN) pipeline_wake_only_after_miss $(MODEL_PIPELINE) 1 $(MODEL_IDLE_PIPELINE) \
	  WAKE_ONLY_AFTER_MISS=true
