.. ----------------------------------------------------------------------------
.. r04_mutants.rst: record of the mutant run after the bench was widened
.. ----------------------------------------------------------------------------

=====================================
R04: mutants after widening the bench
=====================================

1. Cause and fix
================

In run R01 most surviving mutants sat in slices other than slice 0, because
only slice 0 was filled far enough to displace flows. The fill run now fills
all eight slices to their first displacement chains, the hazard run repeats
its install and lookup races in every slice and adds client and server SYNs
on pending and established flows, and the aging run spreads 400 flows that
fall due together over all slices.

2. Results
==========

``signoff run --only mutants`` gave the figures below.

=================================  ========  ========
Figure                             R01       R04
=================================  ========  ========
Mutants caught, all modules        21 of 30  27 of 30
Mutants caught, control logic      14 of 20  15 of 20
Simulated time of all runs         < 1 s     6.5 s
=================================  ========  ========

Eight survivors remain. Three of them were traced in the RTL and are believed
to change no output: the server-side fields of the classification that no
server descriptor reads, the delay line's gate enable (only ``dout_data``
while ``dout_valid`` is low), and the bank register's capture enable, whose
input changes only on a read. The others change timing only (an idle request
of a slice, a sweep that does not stop) or need a race that the bench does
not produce (a lookup against a queued clear of its own slot, a key both held
and in a slot). None was proved.

The hazard run uses a tick slow enough that no flow expires while inserts
move flows, because the bench's model cannot order an expiry against an
insert that reuses the freed slot.
