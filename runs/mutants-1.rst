mutants-1: first mutant draw against the bench
==============================================

RTL as in commit a4d013c (the run started while that change was being completed),
``signoff run signoff/staircase_decoder.toml --only mutants`` with 8 cores,
714 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 714 s
         fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)

The control-logic draw passed. Survivors of the general draw:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - answer
   * - correction_unit, own-update count
     - flush stuck at 0
     - none yet: the queue holds an entry only for a few cycles after an
       applied decode, and a loss of alignment must fall inside them
   * - pass_control, marker room
     - constant bit inverted
     - none yet: shows only when the transmit queue is nearly full
   * - register_file, LATE counter
     - bit 5 stuck at 0
     - none yet: no run makes 32 passes late
   * - clock_gate at a receive-queue entry
     - clock inverted
     - none: in a zero-delay simulation the entry takes the same data half a
       cycle later
   * - output_collector, out_start register
     - reset stuck at 0
     - a better reset test: the core reset now falls where an out_start is
       due, and the outputs are checked in every cycle of the reset
   * - regfile_128x64, read enable
     - stuck at 1
     - none: a power-only enable, the read data is used only after a read
