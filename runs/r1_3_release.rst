..
   ===========================================================================
   r1_3_release.rst : release 1.3, make signoff and the release runs
   ===========================================================================

==============================================
Release 1.3: Runs t11 and d15, Release Checks
==============================================

Release 1.3 is the commit that adds this record's first version, with the
top's figures of run d14 in ``runs/signoff.csv``. This record is completed
as its runs end: ``make signoff`` from a clean clone of that commit, the
whole sign-off command with ``--release`` at both levels in the working
checkout with the lock present, and CI on a clean clone.

1. Status
=========

The release runs had not ended when this version was written; section 2
gives their verdicts once they have.
