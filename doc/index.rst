ENAMEL-TMU
==========

ENAMEL-TMU is the MPI tag-matching engine of the NIC, one block for each network port. It matches message headers against posted receives and posted receives against unexpected messages, and returns one completion for every post, in posting order, even when wildcards match posts out of order. It is one flat ASAP7 block, ``enamel_tmu``, on one 900 MHz clock, with four list-walk engines by default and 20 SRAM macros.

Start with :doc:`interface` if you drive or check the block at its ports, with :doc:`plan` if you work on its design or layout, and with :doc:`integration` if you place it on the chip.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   models
   design_review
