Late sample at the pop that misses it
=====================================

The ingress FIFO of each chain counts the samples that a chain missed and discards that many arrivals of its tag,
so that a stream that fell behind takes up its place again. One cycle escaped the rule. When a pop found the FIFO
empty in the same cycle in which the missing sample was written into it, the partition kept that sample and
counted a discard for the next arrival. The next input then took the late sample instead of its own, and the
sample after it was thrown away, so one input of the stream used the wrong sample. With the sample a cycle
earlier it is popped in time, and with it a cycle later it is discarded, as the interface specification states.

Run
---

The ``ingress`` run (``+test=ingress,discard_race``) ends with the case. Chain 2 (type 1) runs on all four
antennas, every stream stops before input 132, and sample 132 is driven so that it reaches the FIFO in the cycle
of its own pop on antenna 0, and 1, 2 and 4 cycles later on antennas 1 to 3. Sample 133 follows 6 cycles after
the pop, well before its own. The reference model discards sample 132 on every antenna. On the RTL of commit
``2a6176a`` the run fails on antenna 0 only, from the period in which input 133 reaches the output:

.. code-block:: text

   [98622.9 ns] input 132 of chain 2 to miss, sample 132 to arrive with its pop in period 1523 (cycle 13709)
   ERROR at 101435.1 ns: antenna 0 period 1549: egress I 5973 Q 369, expected I 5974 Q 368
   ERROR at 101500.3 ns: antenna 0 period 1550: egress I 514 Q 5997, expected I 515 Q 5998
   ...
   6988 egress samples checked, 37 mismatches, 1653 ring words
   BENCH FAIL: 37 errors

The failure was listed in ``signoff/pending`` for both levels in that commit.

Cause and fix
-------------

In ``hduc_ingress.v`` the push of an arriving sample needed only that no discard was pending. The underrun of the
same cycle raised the discard count at the end of the cycle, after the push. Commit ``ce569e3`` takes an arrival
in the cycle of an underrun of its chain as the missed sample: it is not pushed, and the underrun and the arrival
leave the discard count as it was. Every other case keeps its outcome, including an arrival that meets an
underrun while a discard is pending, which was already discarded. The interface's table of samples that are not
used has a row for the case.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before (``2a6176a``)
     - RTL after (``ce569e3``)
   * - ``ingress`` (simulator, four-state)
     - BENCH FAIL, 37 errors on antenna 0
     - BENCH PASS
   * - ``same_tag``, ``drop_saturation``
     - BENCH PASS
     - BENCH PASS

The partition's RTL changed for the first time since commit ``5b396f5``, so both levels are built again and
signed off by ``make signoff``, before and after the kit update (``runs/release_1_0_2.rst``). The proof of the
``hduc_ingress.v:69`` mutant reads the new RTL, and its two patches were rewritten to the new context.
