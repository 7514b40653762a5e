Surviving mutants
=================

The sign-off mutant check passed its bars at both levels with seven survivors in release 1.0.1, five in the
partition (``signoff/hduc_antenna.toml``, bench instance ``dut.u_ant0``) and two at the top. The partition's
partial sign-off run on the gated RTL of release 1.1 (commit ``2108fe2``, lock, design, bench, coverage and
mutants) again passed its bars, with 27 of 30 and 18 of 20 caught and five survivors. Four of them are the
survivors of release 1.0.1, two of them at new lines, and one is new. The top's RTL is unchanged. Each survivor has
an answer: one is caught by a longer ``chains`` run, and seven are proved equal to the RTL by
``make mutant-proofs``. The design and the mutant draw are unchanged.

The top's mutant check on the gated build (``runs/gating_build_1_1.rst``) left two survivors in the engine of
one partition that no proof answered. ``engine_247`` proves the first equal to the RTL. The second changes the
engine's outputs and stays unanswered, as a listed miss of the bench.

Release 1.3 changes the RTL of both levels (commit ``a420cd6``). Its recorded sign-off (``runs/release_1_3.rst``)
leaves the survivors of release 1.2 at the partition, ``hduc_antenna.v:298`` now at line 299, and one new one,
``hduc_part_regs.v:194`` (below). The top's survivors are those of release 1.2, ``hduc_sched.v:318`` now at line
319. ``make mutant-proofs`` passes on the RTL of release 1.3, with ``ingress_76`` adapted to the 16-bit discard
counts: its cut now makes the discard counts free inputs shared by both copies, because with 16-bit counts in both
copies the solver did not close the push comparison within 15 minutes. A free count only adds behaviour, since a
count above 0 can only keep an arrival out of the FIFO, so the proof holds for any discard count.

Release 1.4 changes the top's write FIFO alone (commit ``11dcbfe``). Its recorded sign-off
(``runs/release_1_4.rst``) draws the mutants of release 1.3 at both levels and leaves the same survivors, and
``make mutant-proofs`` passes all 14 proofs on its RTL.

The new survivor, ``'buffer_count == 3'd1'`` stuck at 0 in the partition's ``coef_busy``, clears ``coef_busy``
while exactly one coefficient write waits in the buffer for a free RAM cycle. The top's done pointer can then reach
the read pointer with that write still waiting, and a core reset before its RAM write loses it without
RING_STATUS[0]. For a difference at the ports
the write must wait alone for longer than the done pointer takes to cross to the ring domain (about 3 core cycles
and 4 ``ring_clk`` cycles, near 100 ns). A probe run with four type 0 chains audible and a burst of three writes,
the last of them two RAM words, measured the last write alone in the buffer for up to 18 cycles (130 ns) at 6 of
the 36 cycle phases of the chains' program and for 10 cycles or less at most others. A bench test built on that
would cost about 0.6 s of simulator CPU for each reset point and was not finished, so the mutant is unanswered and
listed as a miss.

Answers
-------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Changed line
     - Answer
     - What it shows
   * - ``hduc_pair_fifo.v:36``, ``pop && count != 2'd0`` stuck at 0 in chain 2's output FIFO count
     - bench run ``chains``
     - The count rises instead of holding when a push and a pop meet while the FIFO holds a pair. For a type 2
       chain this happens in phase 15 if the chain starts in a period that is a multiple of 4: a period is 9
       cycles and the engine serves one chain a cycle, so the chain's first turn then falls in the cycle in
       which the mixer pops at slot 7. Every earlier run used symbol lengths that are multiples of 4, so no type
       2 start fell there. The ``chains`` run now ends with a second bring-up in which symbol 1 is 301 periods
       long and chain 2 starts as type 2 in period 1200. From period 1237 a push meets a pop with one pair in
       the FIFO every 16 periods, the mutant's read pointer falls out of step, and the run fails on the egress
       samples from period 1405. The sign-off catches it on the gated RTL as well (mutant 95).
   * - ``hduc_engine.v:153``, ``stage_count[2]`` stuck at 1 in ``stage_count == 4'd15``
     - proof ``engine_153``
     - Miter of the original and the mutant ``hduc_engine`` with every input free and shared, comparing
       ``new_masked`` and ``old_masked`` in every cycle. These two wires and ``count_next`` are the only readers
       of the write counts, and no schedule entry looks back more than 10 words, so a count stopped at 11 masks
       nothing. The counts load on their gated clocks, through the gate pass below. Assumes reset in the first
       cycle (interface specification, sections Resets and Core time base at the pins). The differs mutant
       stops the count at 7.
   * - ``hduc_pair_fifo.v:20``, ``write_ptr`` of chain 2's output FIFO never reset
     - proof ``pair_fifo_20``
     - The whole partition with every input free, reset included, and no assumption. The mutant FIFO's push and
       clear are driven from the original's (no push or clear net is in the output cone of ``write_ptr``, which
       a structural check in the proof confirms), and both write pointers are equal at every push from the
       first reset on. The chain configuration in the cone of push loads on gated clocks, through the gate
       pass. The differs mutant no longer clears ``write_ptr`` at the chain start.
   * - ``hduc_antenna.v:298``, ``underrun_pulse`` stuck at 1
     - proof ``antenna_298``
     - Miter of gold and mutant ``hduc_top`` with the mutant in all four partitions. Every output and register
       of the top and of the partitions' own logic is equal from the edge after the first core reset cycle,
       with no assumption. Every submodule is a black box whose outputs both copies share and whose inputs are
       compared. The unreset registers in the cut (the partitions' data port registers and, on the gated top,
       the four read words ``cfg_rdata_q``, which load only with ``cfg_rvalid``) share their start values,
       and their data and gate enables are compared in every cycle. The proof holds because the top leaves
       ``stat_underrun`` open at every partition, since PART_STATUS carries the same event. The differs mutant
       sticks bit 0 of each partition's ``stat_symbol`` at 1 in the same way. That is the neighbouring status
       output, and the one that the top registers (``stat_symbol_q``, read by the scheduler's symbol check),
       so the proof fails on it within two cycles of the reset.
   * - ``hduc_ingress.v:76``, ``chain_count != 5'd16`` stuck at 1 in chain 3's push
     - proof ``ingress_76``
     - Gold and mutant ``hduc_top`` with the real ingress pins, port registers, ready pipeline, reset
       synchronizer, partition input registers, sequencer and ingress, and the router's valid, slot and data
       free. The engine's pops and the chain configuration are free as well, which only adds behaviour. No
       chain 3 sample reaches a FIFO holding 16 entries, and gold and mutant push alike on all four chains.
       Assumes ``test_mode`` and ``scan_en`` low (func mode, section Top-level ports). The differs mutant checks
       for 15 instead of 16. With the ready threshold raised by one in both copies the invariant fails, so the
       ready rule leaves no spare entry.
   * - ``hduc_fade_sum.v:105``, ``egress_valid`` never reset
     - proof ``fade_sum_105``
     - Miter of gold and mutant ``hduc_top`` with the reset synchronizer real and the sum stage's inputs shared
       and free. Every ``egr<a>_valid`` and ``egress_valid_q`` is equal from the first core reset on, with clock
       and reset pin free. Assumes ``test_mode`` low (section Top-level ports), since test mode bypasses the
       synchronizer. The differs mutant resets ``egress_valid`` to 1.
   * - ``hduc_sched.v:332``, case item ``3'd5`` becomes ``3'd7``
     - proof ``sched_332``
     - Miter of the original and mutant scheduler in the place of ``u_sched`` in ``hduc_top``, with each
       partition's sequencer, mixer and sum stage real, so that antenna 0's first egress sample sets
       ``sample_lag`` with its real timing. Every other module, the reset synchronizers and clock gates
       included, is a black box with free outputs. Every scheduler output and register stays equal from the
       first reset on, with no assumption, so ``sample_lag`` is never 5 or 7. The differs mutant reads
       ``history[7]`` for a lag of 3.
   * - ``hduc_chain_seq.v:45``, ``chain_tag`` of antenna 3 never reset
     - proof ``chain_seq_45``
     - Miter of antenna 3's input registers, sequencer and ingress from the original and the mutant top, with
       the FIFO stores as black boxes whose read data both copies share and whose inputs are compared. Every
       output and register other than the tag stays equal from the edge after the first reset, with no
       assumption, because the tag is read only while its chain runs and is loaded in the cycle that the chain
       starts. The differs mutant reloads the tag from CHAIN_CFG in every cycle.
   * - ``hduc_engine.v:247``, ``entry_mode != MODE_HALVES`` stuck at 1 in ``state_old_read`` of
       ``u_ant1.u_engine`` (top, survivor 1)
     - proof ``engine_247``
     - Miter of the original and the mutant engine of antenna 1, each cut out of its own ``hduc_top``, with
       shared inputs from reset. Every engine output and every register other than the mutated read enable and
       the output word of state RAM old is equal in every cycle. The mutant also reads the old RAM in HALVES
       turns, which changes the RAM's output word, but ``old_word`` loads only two cycles after a read of its
       own turn, so the extra word is never captured. The RAMs are read ports (section RAM model below), and
       every other register is cut open with its next value compared, the turn pipeline kept. Assumes reset in
       the first cycle and ``scan_en`` low (func mode, section Top-level ports). With ``scan_en`` free the
       proof fails at step 3, because the open gate lets ``old_word`` take the extra word. The differs mutant
       compares with ``MODE_CROSS`` instead, so CROSS turns skip the read, and fails at step 4 on
       ``old_word``. Alone it took 89 s and 43 s.
   * - ``hduc_engine.v:172``, bit 1 of ``g_pointers[2].g_stage[0].count`` stuck at 1 in ``u_ant2.u_engine``
       (top, survivor 31)
     - not answered, a listed miss of the bench
     - The mutant changes the engine's outputs. After reset or a chain start the count of chain 2's stage 0
       reads 2 and then runs ahead of the original (3, 6, 7, 10, 11, 14 and 15 after one to seven writes,
       against 1 to 7), so words not written since the start are read where the original masks them to zero.
       The bounded check ``tests/cases/mutants/engine_172_trace/run.sh`` (200 s) finds the shortest trace with
       type 0 chains: after reset, two write turns of chain 2 (phase 12, turn 0) leave the count at 2 in the
       original and 4, read as 6, in the mutant. The turn of phase 11, turn 1 (new back 6, old back 7, last,
       to output) then reads ring word 12 of state RAM new, never written, which the original masks. The
       result is pushed, and chain 2's FIFO head (``z_head[191:128]``) differs at step 19. The engine's inputs
       are free in that trace, so its phases do not follow the sequencer. With the mutant's parameter at 0 the
       check found no trace up to step 25 in 15 min.

       The bench reaches the difference but cannot see it. Each run starts from power-up with the RAMs at
       zero, so a first start of chain 2 reads zeros in both designs. Chain 2 of antenna 2 starts again after a
       core reset, with its earlier run's samples still in its rings, in three runs: ``chains`` (type 2, in
       ``test_turn_phase`` after ``test_chains``), ``ingress`` (type 1, in ``discard_race``) and
       ``handover+timebase`` (type 1 and type 0, in the later tests). With ``probe.sv`` bound into every engine
       beside the unchanged bench, the mutant pushes 43, 23 and 24 output pairs of chain 2 that differ from the
       original's, from 22 to at most 109 periods after the start. The scheduler holds a new chain's fade at 0
       until its symbol boundary, 67, 113 or 205 periods after the start for types 0, 1 and 2, so every
       differing pair is mixed with a zero oscillator value and the egress is equal. All twelve runs pass on
       the mutant. Every start through the scheduler has that lead, and the count runs ahead only until the
       10th stage-0 write (type 0) or the 7th (types 1 and 2), so the top's outputs may never differ. That was
       not proved, since the claim spans up to 205 periods of both partitions.

Clock gates in the proofs
-------------------------

Release 1.1 loads a gated register on every edge of its gated clock, with no hold multiplexer. On the RTL of
``2108fe2`` the target failed before any mutant proof was decided:

.. code-block:: text

   chain_seq_45           survivor         expected PASS got ERROR                  1 s
   engine_153             survivor         expected PASS got ERROR                  1 s
   fade_sum_82/survivor: tests/cases/mutants/fade_sum_82.patch does not apply
   ingress_69             survivor         expected PASS got ERROR                  8 s
   pair_fifo_20           survivor         expected PASS got ERROR                  3 s
   sched_332              survivor         expected PASS got ERROR                  1 s
   MUTANT PROOFS FAIL

``chain_seq_45`` and ``sched_332`` did not read the clock gate wrapper, ``ingress_69`` and ``pair_fifo_20`` left
a gate cell in the cut after copying it out of the design that declares it, and in ``engine_153`` a gated
register ran on the free output of a deleted gate, which the single-clock proof flow refuses as a derived clock.
The engine, pair FIFO and ingress patches still applied, but only with fuzz. The rule proofs of the partition
registers passed with a plain clock in place of the gate, which no longer gives the RTL's behaviour.

The fix keeps the proofs single-clock. ``tests/formal/gate_enable.cc`` is a yosys pass that moves each register
behind a gate to the gate's clock and loads it only when the gate's ``GATE`` or ``SCE`` was 1 before the edge,
which is what the latch gate does with an ideal clock. Gates in series AND their enables (the FIFO and
coefficient buffer entries). ``make mutant-proofs`` builds the pass first, and every proof that loads it
requires each gate to have lost its loads. A model of the latch gate with the clocks free (multiclock) was
tried first and gave no answer on the ingress proof after 18 minutes, against 30 to 64 s with the pass. The
pass was checked on a gated counter against a counter with an enable, with a single gate and with two in
series, and a wrong assertion on each failed.

Each proof handles the gates in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gated registers in the cone
     - Proofs
   * - loaded through the gate pass
     - ``engine_153``, ``engine_247``, ``pair_fifo_20``, ``ingress_76``, ``chain_seq_45``, ``antenna_298``,
       ``rule_set_wins_part``
   * - none, the gate cell a black box that must leave the cone
     - ``fade_sum_105``, ``sched_332``, ``rule_drop_restart``
   * - unreset data port registers shared between the copies
     - ``chain_seq_45``, ``antenna_298``

The data port registers (``ing_data_r``, ``osc_value_r``, ``cfg_wdata_r``) now have no reset and load only with
their strobes, so gold and mutant could keep different start values in them for good. The two miters that hold
them share their values, like a black box's outputs. The gated top added the same case in its read words
(``cfg_rdata_q``), which ``antenna_298`` shares as well. Yosys's ``expose -evert-dff`` takes a wire only when
every bit of it has one clock and skips any other without a message. Each read word has its own gated clock, so
the proof first splits ``cfg_rdata_q`` into its four words, and a check requires all 16 unreset registers to be
everted. ``ingress_76`` now assumes ``scan_en`` low with
``test_mode``, because an open gate loads the FIFO counts in every cycle, which has no function outside shift
mode. It reads the top with the ordinary Verilog frontend and turns every black box pin into a port named after
the instance and pin, since cuts on aliased wire names did not cut the net that the ingress reads.

How the proofs run
------------------

``make mutant-proofs`` (``scripts/mutant_proofs.sh``) builds the gate pass, then copies ``rtl/`` twice for each
folder under ``tests/formal/``, applies ``tests/cases/mutants/NAME.patch`` to the second copy and runs the folder's
``proof.sby`` with SymbiYosys, which must end PASS. It then repeats with ``NAME_differs.patch``, a mutant that
does change an output, which must end FAIL with a counterexample trace. An error, a time-out, an undecided
proof or a missing patch fails the target. Each patch makes the sign-off's mutant at the named instance only
(a parameter in the mutant copy where the module has several instances), and applies without fuzz. Every proof
uses abc pdr on one core. Registers start at arbitrary values, so a register that the mutant leaves without reset
can hold anything.

The target runs outside CI. Its run on commit ``1856c41`` ended ``MUTANT PROOFS PASS (13)``, with the seven mutant
proofs and six rule proofs. On the merged gated RTL (commit ``f8768d3``) it ended ``MUTANT PROOFS PASS (13)``
again, with six mutant proofs (``sched_332`` is retired) and seven rule proofs, in about 6 min. Wall time of each
mutant proof, survivor then differing mutant, beside the run on the RTL of ``ce569e3`` (commit ``d942777``):

==============  ==================  ==================  ==================  ==================
Proof           ``d942777``         ``1856c41``         ``f8768d3``         ``3644c6c``
==============  ==================  ==================  ==================  ==================
engine_153      30 s, 18 s          27 s, 16 s          21 s, 15 s          24 s, 10 s
engine_247                                                                  135 s, 44 s
pair_fifo_20    3 s, 37 s           5 s, 265 s          5 s, 157 s          3 s, 141 s
ingress_76      71 s, 46 s          64 s, 14 s          35 s, 16 s          26 s, 16 s
fade_sum_105    5 s, 4 s            5 s, 6 s            6 s, 8 s            5 s, 7 s
sched_332       170 s, 126 s        179 s, 223 s        retired             retired
chain_seq_45    24 s, 9 s           25 s, 10 s          18 s, 12 s          19 s, 12 s
antenna_298                         4 s, 4 s            5 s, 4 s            5 s, 4 s
==============  ==================  ==================  ==================  ==================

The run on commit ``3644c6c``, with ``engine_247`` added, ended ``MUTANT PROOFS PASS (14)`` in 8 min 28 s:
seven mutant proofs and seven rule proofs, beside a release run on other cores.

The rule proofs, with their breaking copies, took 16 s or less each in both runs, and the run on ``1856c41``
took 14 min 56 s beside other runs. The ready rule of ``ingress_76`` was checked again on the gated RTL: with the
threshold raised by one in both copies, the invariant fails at step 27.

On the merged top, ``antenna_298`` first failed at step 1 on the survivor. ``cfg_rdata_q`` and the black-box
input ``u_regs.cfg_rdata`` read 0 in the original and had bit 60 set in the mutant from step 0 on, with no read
valid to load them. The top's read words had lost their every-cycle load to the ``cfg_rvalid`` gates, and the
selection for ``expose -evert-dff`` had skipped the 64-bit wire of four clocks. With the words split and
everted, the survivor passes and the differing mutant fails on ``stat_symbol_q`` of all four partitions at step
2. The new check on the everted registers fails on the earlier script (12 of 16).

What the proofs leave out: they hold from the first reset on and say nothing of a design run without any
reset. The cuts are smaller than the level, with every cut signal free, which only adds behaviour. The gate pass
takes the clock as ideal, so a glitch on a gated clock and the gate's enable timing are left to the timing
checks. ``ingress_76`` and ``engine_247`` do not cover shift mode. The ``sched_332`` proof reads every file other
than ``hduc_sched.v`` from the original copy, and ``antenna_298`` black-boxes every module other than
``hduc_top.v``, ``hduc_antenna.v`` and the clock gate wrapper. Both are right only because their patches change
those files alone.

RAM model
---------

The engine proofs before ``engine_247`` removed the RAM macros, whose outputs lay outside their cone. In
``engine_247`` the extra read changes the old RAM's output word, so the proof replaces both macro types (the
two state RAMs and the coefficient RAM) by a read port model (``rams.v``). A read loads a free input word into the output register, which holds otherwise, as the
kit's model holds ``A_DOUT`` while ``A_REN`` is low. The array itself is left out. The copies share the free word,
so one address read in the same cycle in both returns the same word, and a read in one copy only returns a free
word. This is sound because both RAMs start with the same contents and the proof compares every write enable,
write word and address in every cycle, so the arrays stay equal. The output register takes the first cycle's
word in both copies, like an unreset register. The counterexample search of ``engine_172`` uses the same model.

Sign-off figures
----------------

==================================================  ==========================  ==========================
Run                                                 Partition (all, control)    Top (all, control)
==================================================  ==========================  ==========================
clean checkout of ``2fb857b``                       28 of 30, 17 of 20 caught   28 of 30, 20 of 20 caught
partial runs on ``21ad907``                         28 of 30, 18 of 20 caught   28 of 30, 20 of 20 caught
partial run on ``2108fe2`` (gated partition RTL)    27 of 30, 18 of 20 caught   not run
==================================================  ==========================  ==========================

The proved survivors stay survivors in the sign-off's count, because its own equivalence analysis assumes no
input rule and does not decide them in its time. The partial runs on ``21ad907`` (design, bench, coverage and
mutants) are confirmed by the clean-checkout sign-off in ``runs/release_1_0_1.rst``.

Release 1.1 removed the lookup that ``sched_332`` mutated, when the scheduler came to keep three periods of
history, and its proof is retired. The top's survivors from then on, and their answers, are in
``runs/top_clock_gating.rst``.
