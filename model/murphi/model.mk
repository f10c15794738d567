# Murphi models of matching and of the pipeline

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) bash $(MODEL_DIR)/run_model.sh

MODEL_MATCHING := $(MODEL_DIR)/matching.m
MODEL_PIPELINE := $(MODEL_DIR)/pipeline.m

MODEL_RUNS := \
  model-matching \
  model-matching-window-3 \
  model-matching-wait-without-search \
  model-matching-reserve-two-per-post \
  model-matching-reserve-one-short \
  model-pipeline \
  model-pipeline-three-posts \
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

# matching rules, failing variants
model-matching-wait-without-search:
	@$(MODEL_RUN) matching_wait_without_search $(MODEL_MATCHING) 4 \
	  'fail:liveness property "the block drains or reaches the admitted stall" violated' \
	  WAIT_WITHOUT_SEARCH=true

model-matching-reserve-two-per-post:
	@$(MODEL_RUN) matching_reserve_two_per_post $(MODEL_MATCHING) 1 \
	  'fail:post cannot reserve' RESERVE_TWO_PER_POST=true

model-matching-reserve-one-short:
	@$(MODEL_RUN) matching_reserve_one_short $(MODEL_MATCHING) 1 \
	  'fail:post cannot reserve' RESERVE_ONE_SHORT=true

# pipeline, correct with three headers and with three posts
model-pipeline:
	@$(MODEL_RUN) pipeline $(MODEL_PIPELINE) 4 pass

model-pipeline-three-posts:
	@$(MODEL_RUN) pipeline_three_posts $(MODEL_PIPELINE) 4 pass \
	  HEADERS=2 POSTS=3

# pipeline, failing variants
model-pipeline-unlock-before-ack:
	@$(MODEL_RUN) pipeline_unlock_before_ack $(MODEL_PIPELINE) 1 \
	  'fail:invariant "every held entry belongs to a list or an append in flight" failed' \
	  UNLOCK_BEFORE_ACK=true

model-pipeline-unlock-before-ack-pair:
	@$(MODEL_RUN) pipeline_unlock_before_ack_pair $(MODEL_PIPELINE) 1 \
	  'fail:header missed a matching post' \
	  UNLOCK_BEFORE_ACK=true HEADERS=1 POSTS=1

model-pipeline-wake-only-after-miss:
	@$(MODEL_RUN) pipeline_wake_only_after_miss $(MODEL_PIPELINE) 4 \
	  'fail:liveness property "the pipeline drains" violated' \
	  WAKE_ONLY_AFTER_MISS=true
