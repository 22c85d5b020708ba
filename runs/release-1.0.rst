===========
Release 1.0
===========

Release 1.0 is the closure run's final database (fourth ECO), built by
``make finish`` and ``make views`` from the committed flow and signed off
by ``make signoff``. Its sign-off record is commit 0692e2f, which adds the
renewed ``runs/signoff.csv`` to commit 2f23f50, the tree on which both
sign-off runs below started.

=============================================  =========================================
run                                            result
=============================================  =========================================
``SIGNOFF_RECORD=1 make signoff`` (10 jobs)    SIGNOFF PASS, 30 passed; own checks 6 of 6
``signoff run --release`` (8 jobs)             SIGNOFF PASS under the release bars, 31 passed
=============================================  =========================================

The release run started beside the recording run, before that run had
written ``runs/signoff.csv``. Its check ``record`` compares the figures at
its end, when the file held the recording run's figures, so it judged the
tree of commit 0692e2f, and all 19 figures lay within their bounds. It took
61 minutes on 8 jobs (08:02 to 09:03 UTC on 2026-12-23), and its last line
was:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cdm: 31 passed; not applicable: frozen, antenna, levels

``make views`` ran on the same build before both runs, and the check
``rebuilt`` found the committed LEF and Liberty files equal to the ones
built.

Figures
=======

The figures of the recording run, as written to ``runs/signoff.csv``:

========================  ================
figure                    value
========================  ================
setup slack               +12.2 ps (func, SS)
hold slack                +8.0 ps (FF)
clock slew                51.6 ps (TT)
static drop               VDD 1.48%, VSS 1.39%
power                     135.0 mW (TT, workload)
site rate                 97.33%
cells after synthesis     151,379
cell area                 21,817 um2
die                       72,576 um2, aspect 1.25
wire length               1,283,980 um
========================  ================

Not checked
===========

* Antenna: the kit has no antenna rules (N/A).
* DRC: the deck ran on 155 of the die's 775 windows, and 78,268 markers lie
  in 16 rules that stock blocks break too, which the check does not judge.
* The SRAMs are the kit's stub views, so their timing is typical only and
  their power is the specification's figure and the stubs' clock-pin energy.
* Three of 66,519 compare points of the ``rtl`` check rest on 20,000 random
  cycles, not on a proof.
