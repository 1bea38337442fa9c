..
   ===========================================================================
   d10_margin_patience.rst : top row margin, the top's patience, level stamps
   ===========================================================================

======================================================
Run d10: Top Row Margin; Run m1: Mutants with Patience
======================================================

1. Top Rows Inside the Die (run d10)
====================================

The hand-off check of release 1.0 noted that the top's GDS reached from
y = -0.027 um to 218.727 um on a 218.7 um outline, and that the abstract's
obstruction on every layer did the same. The top's core was the whole die,
so its first and last rows stood on the north and south die edges, and the
followpin rails and the cells' layers, centred on the row edge, reached half
a rail beyond it. The tile has a margin of four rows and drew exactly to its
outline.

The top's core now starts one row inside both edges (floorplan_top.py,
``TOP_MARGIN_Y``). One row keeps the rows, their N and FS order and the M2
tracks, which repeat every row, on the grid they had; the tiles keep their
place relative to the rows. The die is 644.544 x 219.24 um (141,309.8 um2,
limit 150,900). The bumps were regenerated from the new placement
(``make bumps-top``).

Run d10 took the top from floorplan to views in 84 s. A KLayout reading of
the new GDS gives the drawn extent (0, 0; 644.544, 219.24) on every layer,
and no rectangle of the new LEF lies outside its SIZE.

The sign-off command, ``--only layout,timing,lvs,goals`` on run d10 (goals
failed only for want of the bench's figures, which that run did not
measure):

=====================  ==================  ==================
Figure                 d09 (release 1.0)   d10
=====================  ==================  ==================
setup, func SS         +13.8 ps            +24.2 ps
hold, func FF          +8.7 ps             +4.6 ps
worst hold path        site_in_data[1038]  site_in_valid[0]
                       into tile 2 south   into tile 0 north
IR drop, VSS           1.84 %              1.30 %, without the
                                           tiles' current
routing, lvs, grid     pass                pass
=====================  ==================  ==================

The worst hold path runs from a stream input port through its port buffer
into tile 0. The flow's hold repair after global routing ends at its
14.001 ps margin on every endpoint, so this path lost about 9 ps between the
global router's estimate and sign-off's extraction.

A trial with the top's hold repair margin at 20 ps (d10 trial, kept out)
added 1,867 hold buffers at the tree and 1,361 after global routing, against
614 and 1,340, and ended with hold +3.0 ps on the same path and setup
+16.1 ps. The margin does not reach that path, so it went back to 14 ps,
and run d10 was repeated with it: its routed DEF equals the first d10 DEF
line for line. The thinner hold stands as a weakness in the README.

2. The Top's Mutants with Patience (run m1)
===========================================

In the clean-clone rebuild of release 1.0 the top's mutants check printed
that Yosys had not finished after 15 minutes, so survivors were never tried
for equivalence. The proof log of run d09's whole run (proof.log in the
mutants' proof folder) shows the preparation of the flat top: 2,439,553
cells before merging, 734.7 s of wall time (723.3 s user) and 22.0 GB at its
peak, against the command's 900 s. The clean clone ran other jobs beside it
and overran.

The top's configuration now sets ``patience = 3``, which gives every
time-out of the command three times its length (2,700 s for the
preparation). Run m1 is the mutants check alone (``--only mutants``, 6
jobs, its own output folder), beside a timing run of d10:

- preparation: 807.5 s wall, 805.5 s user, 22.0 GB peak;
- proofs: every drawn mutant was given a proof, the seven survivors
  included. Each proof command runs under a CPU limit of 20 s (``prlimit
  --cpu=20`` in each proof's command file), patience or not. No survivor
  was decided, and no mutant was proved equivalent;
- the whole check took 1,162 s; the score stays at 25 of 30 (83.3 %
  against 85 %) and 18 of 20 in control logic, with the same survivors as
  in run d09: 0, 1, 2, 7, 11 and the control mutants 94 and 108.

How long a decided proof would take was measured on the same files: the
command's own proof script, run by hand without a CPU limit on the flat
top's own BLIF against its own AIG (an unmutated copy, so the networks are
equivalent), proved them equivalent in 1,089 s of CPU (18 minutes, 1.5 GB).
A survivor's proof needs at least as much, against the 20 s that each
proof gets. Whether this is the command's intent is not stated in its help,
which says that patience multiplies every tool's time-out; the signoff/pending
row of the top's mutants starts with ``tool:`` for that reason.

The tile's preparation takes 60 s of its 900 s. Its mutants check with
``patience = 3`` (255 s, tried and kept out) gave the same verdicts as
without: 26 of 30 with four proved equivalent, 20 of 20 in control logic,
and the survivors 15, 16, 24 and 32. Its proofs keep the same 20 s of CPU,
so patience does not change them, and the tile's configuration was left as
it was.

3. The Tile Untouched by a Top Change
=====================================

flow/floorplan.py served both levels, so a change to a top constant changed
the tile's floorplan stamp and re-ran the released tile. The script is now
split: floorplan.py keeps the grid, readers and pin helpers,
floorplan_tile.py and floorplan_top.py hold each level's plan, and each
level's floorplan stamp hashes the shared file and its own.

After the split the tile ran once on its new stamp (the shared file's
content had changed); its routed DEF, LEF and Liberty views are
byte-identical to run t08's. With ``TOP_EAST_MARGIN`` then changed in
floorplan_top.py, ``make final-tile views-tile`` ran nothing and the
SHA-256 of each of the tile's seven stamps stayed the same. The row margin
of run d10, a change to floorplan_top.py alone, left the tile's stamps as
they were.
