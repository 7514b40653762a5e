==========================================
Clean-checkout sign-off of commit e1017a8
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``e1017a8`` with ``build/`` empty. It
synthesized and built both levels to GDS, ran the whole sign-off of the partition and then of the top, the
project's own checks, the kit-update ECO of both levels with their own sign-off, and the ECO's own checks, in
one command. The ECO part is recorded in ``kit_update_eco.rst``.

A first attempt on commit ``f8e05fa`` stopped after the partition's run, which ended ``SIGNOFF FAIL``
only because ``signoff/pending`` still listed the two clock-slew items that the banded placement had mended
(``nothing fails under the pending row ...: remove the row``). The rows were removed and the run started again
from an empty ``build/``.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS hduc_antenna: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hduc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: PASS

``record`` is not applicable in a run with ``--record``, which wrote the figures to ``runs/signoff.csv``.

Figures
=======

=====================================  ====================  ====================
Figure                                 hduc_antenna          hduc_top
=====================================  ====================  ====================
Setup slack, worst item                +0.619 ns (recovery)  +0.695 ns
Register setup, func, slow             +0.848 ns             +0.695 ns
Hold slack, fast corner                +0.094 ns             +0.100 ns
Clock-pin slew, typical corner         61.0 ps               63.4 ps
Clock skew                             0.194 ns              0.114 ns
Static IR drop                         0.136%                0.077% (VDD)
DRC, LVS, router markers               0, clean, 0           0, clean, 0
Synthesis cells                        31,049                14,575
Cell area                              656,874 um2           347,556 um2
Utilization                            65.2%                 90.1%
Power at the workload                  30.4 mW               142.6 mW
Line coverage                          98.5%                 98.8%
Mutants killed, all / control          28 of 30 / 17 of 20   28 of 30 / 20 of 20
=====================================  ====================  ====================

The partition's worst item is the recovery check from ``core_rst_n`` to ``u_fade_sum.sum_i[20]``; its worst
register path is ``u_engine.product_q0[1]`` to ``u_engine.pair_q[32]`` (+0.848 ns). The top's is the register
snapshot mux (``runs/top_closure.rst``).

Flow against sign-off on the same layouts
=========================================

=========================  ==============  ==============
Figure                     Flow            Sign-off
=========================  ==============  ==============
Partition setup (worst)    +0.547 ns       +0.619 ns
Partition hold             +0.112 ns       +0.094 ns
Top setup (worst)          +0.616 ns       +0.695 ns
Top hold                   +0.098 ns       +0.100 ns
=========================  ==============  ==============

The flow reads setup 72 ps (partition) and 79 ps (top) below sign-off, more than the 38 ps of the earlier trial
(``flow_prediction.rst``). At both levels the flow's worst paths are reset recovery and port paths, whose budgets
count from the mean clock arrival, which the flow computes with the slow and fast corners loaded in one session
and sign-off with one corner. Register-to-register paths were not compared one by one. Hold agrees within 18 ps.

Own checks
==========

.. code-block:: text

   scan_shift hduc_antenna: PASS
   scan_shift hduc_top: PASS
   scan_capture hduc_antenna: PASS
   scan_capture hduc_top: PASS
   reset_known hduc_antenna: PASS
   reset_known hduc_top: PASS
   flat_timing: func  slow setup worst slack    0.545 ns, total negative     0.000 ns
   flat_timing: func  fast hold  worst slack    0.072 ns, total negative     0.000 ns
   flat_timing: PASS
   check_targets: PASS
   own-checks: PASS
