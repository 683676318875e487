===============================
r04: List decoder timing
===============================

The list decoder held the worst path of every synthesis and all 559 failing
endpoints of the trial placement (r02). Its RTL was restructured without
changing anything seen at its ports: a lockstep testbench runs the old and
the new decoder on the same inputs and compares every output in every cycle.
The runs below use the current tree (QUEUE_DEPTH 6) with the old and the new
``list_decoder.sv``, synthesized at the SS corner with the func constraints
and placed with the flow's placement stage at 3 threads.

1. Cause
========

Three structures set the depth. The byte queue shifted all 40 bytes by the
count consumed in the cycle, so the token search, the shift select with a
fan-out of about 360 and a 21-way mux ran in series in one loop. The
tokenizer decoded a count varint after the token chain had chosen it, in
the same loop. Downstream, synthesis built every wide sum as a ripple chain
(the lane pair sums, the prefix sums, the base adders, and an interval end
check that added twice in series), because its estimate showed room at
1,000 ps and the layout then had none.

2. Changes
==========

The changes are listed below by decoder stage.

===================  =========================================================
Stage                Change
===================  =========================================================
Byte queue           A ring of three 16-byte slots written a whole window at a
                     time, read through a rotated view. The consumed count
                     only moves the head pointer, and the head and fill for
                     each token count are formed beside the chain.
Token search         Stop bits and header flags rotated apart from the data,
                     from their own copies of the head. Tokens 2 to 4 found
                     by two-token jumps, and readiness taken from the jumps.
Counts               The count token's bytes registered and decoded at the
                     start of the next step. Its overflow is still checked in
                     the step that takes it.
Token register       Loaded whenever free, since it is read only when valid.
Expander             Lane roles worked out from the next state and registered.
                     Gaps, lengths and residuals share four value registers.
Prefix and base      Carry-tree sums. Interval last IDs summed one stage early,
                     so the base stage only adds the base and tests the carry.
===================  =========================================================

The running vertex base is still one cycle: a 32-bit add of the group's
last prefix sum and a select between that sum, the sum alone and the held
base.

3. Results
==========

The figures before and after are listed below. Synthesis trades all spare
time for area, so at 1,000 ps every latest path ends near the clock. The
depth of the decoder is therefore shown by building it alone for a 700 ps
clock, where the latest decoder path arrives at 669 ps against 754 ps before.

===========================================  ============  ============
Item                                         Before        After
===========================================  ============  ============
Synthesis, whole design (estimate, ps)       -93           +2
Decoder worst before repair (ps)             -272.6        -165.0
Decoder endpoints failing before repair      661           183
Decoder alone at 700 ps, latest arrival      754           669
Placement, decoder worst (ps)                +41.9         +53.0
Placement, design WNS (ps)                   +41.9         +48.9
Placement, design area (um2)                 23,474        23,221
Cells, whole design                          54,417        52,644
Cells, decoder alone                         15,857        14,594
Registers, decoder alone                     2,122         2,115
===========================================  ============  ============

The placement slack report of the new netlist reads::

    unit                             endpoints   failing worst (ps)
    g_bank[*].u_bank_queue               10784         0       48.9
    u_list_decoder                        4225         0       53.0

The decoder rate is unchanged to the cycle. On workload lists of 8, 16, 32
and 64 neighbours with one eighth remote and no stalls it takes 3.620,
3.915, 3.919 and 3.640 IDs per cycle, before and after.

4. Checks
=========

The front-end unit testbench passed all 23 cases with four stall settings,
and the lockstep testbench showed no difference on these and on 500 further
generated cases (mixed, malformed, mutated and workload streams), 2,000 runs
in all. The synthesized netlist was proved equal to the RTL. The four-state
reset check passed. Nine of the ten top-level testbench runs pass. The
format run fails on its own check of the reference example's stimulus, with
the old decoder as well.

Of the generated runs, 56 time out because their stream ends inside an open
segment, which is correct behaviour. One run loses a whole list against the
reference model, in the same cycle with the old decoder: two windows in a
row open a segment while one is open, and new segments are refused half the
time. The list is lost before the decoder, so it is left to the segment
ingress.

Not checked: a formal proof of the new decoder against the old one, which
fails without the segment ingress in front because the decoder then sees
last-window byte counts above 16. Hold, routing and the FF corner were not
run.
