.. ===========================================================================
.. run55_release.rst : clean rebuild and release sign-off of both revisions
.. ===========================================================================

==================================================
Run 55: clean rebuild and release sign-off, v1.0
==================================================

1. Rebuild
==========

The machine that held the layouts of runs 46 to 53 was replaced, and every
built result was lost. A clean checkout of commit 10fce54, with an empty
build folder, rebuilt both revisions with ``make layout REV=base``, ``make
layout REV=final``, ``make views`` for each revision and every synthesis
target. It took 738 s for the base revision's three levels, 1,628 s for both
revisions' layouts and 1,722 s in all.

The flow's own figures at the end of each level are those of the release
layouts, listed below in ps (setup at SS, hold at FF, the top's against
its own port margins, before the final top's ECO).

=============== ======== ============== ====================== ============
Level           Revision Run 55         Release layout         Source run
=============== ======== ============== ====================== ============
cre_bank        base     +9.2, +10.8    +9.2, +10.8            46
cre_replication base     +1.0, +11.1    +1.0, +11.1            46
cre_top         base     -0.9, +8.2     -0.9, +8.2             48
cre_bank        final    +10.5, +8.2    +10.5, +8.2            52
cre_replication final    +4.4, +10.4    +4.4, +10.4            51
cre_top         final    -1.4, +6.9     -1.4, +6.9             53
=============== ======== ============== ====================== ============

The final top's ECO stepped the same delay cell down as in run 53::

    eco: hold7472 HB2xp67_ASAP7_75t_R to HB1xp67, setup 1.6 ps, hold 15.7 ps

Every committed LEF and Liberty view of both revisions (``views/``) was
compared with the rebuilt one by ``cmp`` and is the same byte for byte. The
sign-off command's rebuilt check compares them again in each run below.

2. Release sign-off
===================

A second clean checkout, of commit c6a9a99, ran ``make signoff REV=base
SIGNOFF_FLAGS="--release -j 12"`` and then the same for ``REV=final``, on the
layouts of section 1, which make found up to date. Each target runs the
three levels' whole sign-off runs one at a time and then the own checks
(``make checks``). A first start with ``--release --record`` stopped at
once, since the command records figures only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release runs therefore compare their figures with ``runs/signoff.csv``
of the earlier whole runs (record check), and every level's figures lay
within its 2%.

2.1 Base revision
-----------------

The base revision's target took 7,223 s. The verdicts are listed below.

=============== ================================= =========================
Level           Verdict                           Failed
=============== ================================= =========================
cre_bank        SIGNOFF PASS (31 passed)          none
cre_replication SIGNOFF FAIL (29 passed)          goals
cre_top         SIGNOFF FAIL (29 passed)          levels, goals
=============== ================================= =========================

Under ``--release`` an item of ``signoff/pending`` fails instead of staying
open. The strip's only failure is its outline goal, and the top's are its
outline goal and its check of levels, which fails only on the strip's
verdict::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 27344 (at most 20716) [open: the strip keeps ...]
    FAIL  levels       1 of 2 items passed, 0 s
            fail cre_replication: build/signoff/cre_replication/report.json says FAIL
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.6723e+05 (at most 1.6012e+05) [open: the die is ...]

The main figures of each level are listed below, in ps where not stated
(setup at SS and hold at FF in functional mode, the top's shift hold at FF,
clock slew at TT and port register skew at SS).

=================== ============ ================ ===========================
Figure              cre_bank     cre_replication  cre_top
=================== ============ ================ ===========================
Setup               +8.8         +5.9             +9.2
Hold                +10.5        +5.2             +7.6, shift +2.5
Clock slew          33.8         32.4             27.8
Port register skew  21.8         29.8             14.0
IR drop             0.94%        0.49%            1.10%
Mutants             26/30, 19/20 30/30, 20/20     26/30, 17/20
Lines, branches     100%, 100%   100%, 100%       99.6%, 99.0%
Power               102.3 mW     114.2 mW         532.2 mW
=================== ============ ================ ===========================

The own checks that followed all passed, with no miss listed. Flat timing
on the sign-off runs' netlists and parasitics read setup +16.4 ps at SS and
hold +2.8 ps at FF in functional mode, and hold +2.6 ps at FF in shift mode.
The drop split reads at most 2.027% for the top and a bank together. Every
scan chain shifted (330 chains at the top), and the reset runs, the final
drop's onebank and class runs and the floorplan comparison passed.

2.2 Final drop
--------------

The final drop's target ran next, on the same checkout. The verdicts are
listed below.

===================== ================================= =========================
Level                 Verdict                           Failed
===================== ================================= =========================
cre_bank-final        SIGNOFF PASS (31 passed)          none
cre_replication-final SIGNOFF FAIL (31 passed)          goals
cre_top-final         SIGNOFF FAIL (31 passed)          levels, goals
===================== ================================= =========================

The failures are those of the base revision: the strip's and the top's
outline goals, and the top's check of levels on the strip's verdict. The
frozen check (pins, pin order and outline against the base's routed
database) passed at every level. The final top's mutant check, which had
caught 24 of 30 in the earlier whole run of commit f150dd8, passed with the
aimed checks of the verification plan, section 3.7::

    PASS  mutants      3 of 3 items passed, 1546 s
      all      86.667 % (at least 85), 26 of 30 caught
      control  80 % (at least 70), 16 of 20 caught

The main figures of each level are listed below, as in section 2.1.

=================== ============ ================ ===========================
Figure              cre_bank     cre_replication  cre_top
=================== ============ ================ ===========================
Setup               +9.9         +4.5             +2.3
Hold                +8.1         +8.6             +8.0, shift +8.0
Clock slew          26.1         29.5             32.8
Port register skew  19.5         36.5             15.6
IR drop             0.94%        0.49%            1.13%
Mutants             27/30, 19/20 28/30, 17/20     26/30, 16/20
Lines, branches     100%, 100%   100%, 100%       99.6%, 99.1%
Power               105.0 mW     112.1 mW         540.6 mW
Class ratio         7.013        7.013            7.013
=================== ============ ================ ===========================

The own checks with ``REV=final`` followed. Flat timing on the sign-off
runs' netlists and parasitics read setup +8.2 ps at SS and hold +7.0 ps at
FF in functional mode, and hold +7.0 ps at FF in shift mode. The drop split
reads at most 2.055% for the top and a bank together.

Every scan chain shifted, the final drop's onebank and class runs and the
floorplan comparison passed, and ``make checks`` ended with no miss
listed. The reset runs that passed in this target were not the final
drop's: the reset runs' make include set the revision to the base unless
told otherwise, so ``make checks REV=final`` simulated the base revision's
RTL (without ``CRE_FINAL_DROP``) and netlists again. The exception checks
(``make exceptions``), which prove the functional false path on
``scan_in``, are not part of the target and were not run for the final
drop::

    pending: 10 own checks, 0 misses listed, 0 failures against signoff/pending
    pending: pass

Each ``make signoff`` target exits with an error, since the release bars of
the strip and the top fail. The final drop's target took 8,076 s.

3. Not run
==========

Continuous integration was last run on commit 05588ae (35 minutes, beside a
4-thread mutant check). The release runs of commit c6a9a99 ran the changed
bench's function checks at every level, but ``.ci/run`` was not run again
on it. The own checks' bad inputs are run by CI, not by ``make checks``.
