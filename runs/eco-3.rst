eco-3: the ECO on the release 1.1 base
======================================

The ECO script of release 1.0 ran unchanged on the routed base of release 1.1
(polarity-1, form D). Its own report met every limit, but sign-off read less
setup at SS than in the base. The base's closest setup paths at sign-off are
the trigger inputs: the slip FIFO read path at +98.6 ps, then ``trig_in[0]``
at +98.8 ps and ``trig_in[7]`` at +99.3 ps.

Each form below ran on the same base database, and its slack is sign-off's
(``--only slack`` on the ECO configuration, 10 ps of hold uncertainty).

===============================  =====  =======  =====  ================  ============
form                             added  resized  moved  setup SS (ps)     hold FF (ps)
===============================  =====  =======  =====  ================  ============
base                                                    +98.6             +6.8 (6 ps)
release 1.0 script               258    105      2      +91.9 trig_in[4]  +5.2
hold repair at missed ends only  0      12       1      +98.0 trig_in[3]  +4.2
and a setup aim of 10 ps         0      12       1      +98.5 trig_in[0]  +4.2
and a setup aim of 15 ps (kept)  0      15       2      +98.9 trig_in[7]  +4.2
===============================  =====  =======  =====  ================  ============

With 10 ps of hold uncertainty the ECO's own timer found ``trig_in[3]`` at
-0.18 ps at FF, where sign-off reads +2.8 ps. The hold repair of the release
1.0 script mends every end under its 2 ps margin and pads others on the way:
it resized the slew buffer of ``trig_in[4]``, which met hold, from BUFx6f in
SLVT to BUFx4 in RVT, and that path lost 33 ps of setup at SS. Repairing only
the ends that miss (the ECO hook's hold option) left the one fix on
``trig_in[3]``, which took 22 ps of its setup at SS for 7 ps of hold at FF, the
step of one cell size.

The ECO keeps its setup at SS above the base's on its own timer, by sizing and
threshold swaps. On the trigger input paths that timer reads 5 to 10 ps more
setup than sign-off (``trig_in[0]``: +108.2 ps against +98.8 ps), so an aim
of 5 ps above the base did not hold sign-off's figure. With 15 ps the rounds
size the trigger inputs up until sign-off reads +98.9 ps, above the base.
Release-2 repeats the kept form from a clean checkout.
