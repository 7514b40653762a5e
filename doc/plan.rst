=====================================
Horsetail-DUC design specification
=====================================

Horsetail-DUC is the transmit digital up-converter of a 4T4R radio unit that three operators share in one
12 MHz low band. For each of its four antennas it takes up to three carriers of 1.4, 3 or 5 MHz (16-bit I/Q at
1.92, 3.84 or 7.68 Msps), interpolates each carrier to 15.36 Msps with half-band filters, mixes it to its place
in the band and sums the carriers into one composite sample stream. A carrier can be added, retuned, resized or
removed while the others keep transmitting. Its slot then runs the old and the new filter chain side by side and
crossfades them with a raised-cosine ramp that ends inside one cyclic prefix.

The block is built on IHP SG13G2 with a 138.24 MHz core clock (7.233 ns). It has 13 SRAM macros in two levels,
four copies of one hardened antenna partition and a top level that holds the oscillators, the handover
scheduler, the register ring node and the port registers. The block implementation specification planned about
81,000 placed cells, and synthesis gives about 140,000.

You verify the ports and registers against the interface specification. The arithmetic below is the one that
both the RTL and the testbench's reference model compute.


Function
========

Each antenna receives one sample stream per carrier from the sample router. A stream is tagged with its slot
(``ing_slot``) and marks the first sample of every symbol (``ing_symbol``). Inside the partition every running
chain has a FIFO, a cascade of one to three half-band interpolators, a complex mixer and a share of the
crossfade sum. The partition emits one composite sample every 9 core cycles, which is 15.36 Msps.

Four chains run per antenna: three carriers and one chain in transition. During a handover the new chain starts
early enough to emit the first sample of the boundary symbol in the same output period as the old chain. The
scheduler then ramps the new chain's gain up and the old chain's gain down over 64 output samples and releases
the old chain. The cyclic prefix of a symbol is 72 samples (80 in a long symbol), so the ramp always ends inside
it.

The top level runs one numerically controlled oscillator per chain index. Chain *c* of every antenna uses
oscillator *c*, and every antenna has the same chain configuration, so one oscillator serves the same carrier on
all four antennas. The gain and the fade are applied in the oscillator value, once for all antennas.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 18 28

   * - Level
     - Module
     - Instances
     - Cells (planned, synthesized)
     - Macros
   * - Antenna partition (hardened)
     - ``hduc_antenna``
     - ``u_ant0`` to ``u_ant3``
     - 17,000, 30,691
     - two ``RM_IHPSG13_1P_64x64_c2_bm_bist``, one ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - Top
     - ``hduc_top``
     - one
     - 13,000, 14,547 own cells
     - one ``RM_IHPSG13_1P_256x32_c2_bm_bist``

The partition's units, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``hduc_ingress``
     - one 16-entry FIFO per chain (32 data bits and the symbol flag), filled by slot tag, the ready rule, drop
       of unmapped tags, zero fill and discard after an underrun, symbol flag tracking
   * - ``hduc_engine``
     - the time-shared half-band engine with its two state RAMs and the coefficient RAM
   * - ``hduc_mixer``
     - one complex multiplier (four 16 x 18 products), used in four of the nine cycles of a period
   * - ``hduc_fade_sum``
     - sum of the four mixed chains, rounding and saturation to 16-bit I and Q, egress register
   * - ``hduc_part_regs``
     - chain configuration, the 4-entry coefficient write buffer, status and the configuration read path

The top's units:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``hduc_port_regs``
     - a flop under every ingress and egress pin and one pipeline stage to and from each partition
   * - ``hduc_ring_node``
     - ring clock domain: forwarding, packet execution, the ring-domain register image, the write side of the
       write FIFO and the receive side of the status snapshot
   * - ``hduc_regs``
     - core-domain registers, the partition configuration bus, the table holding register and the snapshot
       send side
   * - ``hduc_osc``
     - four 32-bit phase accumulators and one lookup pipeline on the 256 x 32 quarter-wave table, gain and fade,
       and the broadcast to the four partitions
   * - ``hduc_sched``
     - the time base, handover arming, start and release of chains, the fade ramp and the phase copy at the
       boundary, and the symbol check of every antenna

SRAMs, clock gates and synchronizers are used only through the wrappers ``hduc_ram_64x64``,
``hduc_ram_256x32``, ``hduc_clock_gate`` (``sg13g2_slgcp_1``), ``hduc_reset_sync`` and ``hduc_sync_bit``. The
wrappers tie the SRAMs' BIST port off (``A_BIST_EN`` = 0) and tie ``A_DLY`` to 1.


Number formats and arithmetic
=============================

Every step below is bit-exact. The reference model of the testbench and the RTL compute the same integers.

Samples are 16-bit two's complement. A 32-bit sample word carries I in [31:16] and Q in [15:0]. Coefficients are
16-bit signed with the value *c*/32768. One rounding rule is used throughout:

.. code-block:: text

   round_sat16(v, s) = saturate(-32768, 32767, (v + 2^(s-1)) >>> s)

It rounds half up, because the arithmetic shift rounds towards minus infinity.

Half-band stage
---------------

A stage with *K* coefficient pairs has 4K-1 taps. The 23-tap stage has K = 6 and the 7-tap stage K = 2. For every
input sample x[n] it emits two outputs, in this order:

.. code-block:: text

   y[2n]   = round_sat16( sum(i = 0 .. K-1) c[i] * (x[n-i] + x[n-2K+1+i]), 15 )
   y[2n+1] = x[n-K+1]

The pre-added sum is 17 bits and exact. I and Q use the same coefficients. Pair 0 is the outermost pair and pair
K-1 the innermost. The delay line is zero when a chain starts (x[n] = 0 for n < 0). Input n appears at output
2n + 2K - 1 through the centre tap, so a stage delays by 2K - 1 output samples.

Chain types
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 22 12 30

   * - Type
     - Carrier
     - Input rate
     - Stages, in order
     - Ratio r
     - Group delay gd (output samples)
   * - 0
     - 5 MHz
     - 7.68 Msps
     - K = 6
     - 2
     - 11
   * - 1
     - 3 MHz
     - 3.84 Msps
     - K = 6, K = 2
     - 4
     - 2 x 11 + 3 = 25
   * - 2
     - 1.4 MHz
     - 1.92 Msps
     - K = 6, K = 2, K = 2
     - 8
     - 4 x 11 + 2 x 3 + 3 = 53

Type 3 is reserved and runs as type 0. Stage 0, the lowest rate, is always the 23-tap stage. The chain output
z[j] is the output of the last stage. Chain input x[i] first affects z[r i] and appears through the centre taps
at z[r i + gd].

Each stage output is rounded and saturated to 16 bits before it enters the next stage. This costs at most 0.5 LSB
per stage and keeps every stage's delay line in 16 bits.

Oscillator
----------

Chain *c* has a 32-bit phase accumulator that advances once per output period by the frequency word FREQ_c
(modulo 2^32). The table holds a quarter wave of 256 entries, each a 16-bit sine value s in [31:16] and a 16-bit
slope d in [15:0]. A phase p is looked up as follows:

.. code-block:: text

   q    = p[31:30]
   a    = p[29:0], complemented (30 bits) when q[0] = 1
   idx  = a[29:22]                        8-bit table index
   frac = a[21:12]                        10-bit unsigned fraction
   m    = s[idx] + ((d[idx] * frac + 512) >>> 10)
   lookup(p) = -m when q[1] = 1, else m   17-bit signed result

   sin_c(n) = lookup(phase_c(n))
   cos_c(n) = lookup(phase_c(n) + 2^30)
   e_c(n)   = (GAIN_c * FADE_c(n)) >> 15                     GAIN 0x8000 = 1.0, FADE 32768 = 1.0
   osc_cos_c(n) = sat18( (cos_c(n) * e_c(n) + 2^14) >>> 15 ) sat18 limits to [-131072, 131071]
   osc_sin_c(n) = sat18( (sin_c(n) * e_c(n) + 2^14) >>> 15 )

The value 2^15 stands for 1.0 in the oscillator value. The table contents are whatever the host writes. The
intended contents are s_i = round(32767 sin(pi i / 512)) and d_i = s_(i+1) - s_i with s_256 = 32767. With these
contents the interpolated sine stays within 1.2 LSB of 32767 sin(2 pi p / 2^32) over 200,000 random
phases.

Mixer and sum
-------------

For chain *c* in period *n*, with the chain output z = (zi, zq):

.. code-block:: text

   mi_c = zi * osc_cos_c - zq * osc_sin_c        exact, 35 bits
   mq_c = zi * osc_sin_c + zq * osc_cos_c
   EI   = round_sat16( sum(c = 0 .. 3) mi_c, 15 )   sum exact, 37 bits
   EQ   = round_sat16( sum(c = 0 .. 3) mq_c, 15 )

A chain that is not running contributes 0. ``stat_saturate`` pulses in a period in which EI or EQ saturates.


Time base and handover
======================

Periods and symbols
-------------------

An output period is 9 core cycles. The scheduler counts periods from n = 0, the first period after the core reset
ends, and keeps the symbol count whether or not any chain runs. Symbol S (16 bits, wrapping) lasts L(S) periods:

.. code-block:: text

   L(S) = SYM_LONG_LEN   when S mod SYM_LONG_EVERY = 0
   L(S) = SYM_LEN        otherwise

The reset values are SYM_LEN = 1096, SYM_LONG_LEN = 1104 and SYM_LONG_EVERY = 7, which gives a 7,680-sample
(0.5 ms) slot of one long and six short symbols. Symbol 0 starts in period 0, and B(S) is the first period of
symbol S. A write to a symbol register while the time base runs takes effect at the next symbol boundary. The
shortest legal SYM_LEN is 300 periods, which keeps the longest start-ahead (205 periods) inside one symbol. The
router aligns every carrier's stream to this time base, so the first input sample of symbol S carries
``ing_symbol`` = 1.

Chain timing
------------

A chain that the scheduler starts at map period A (``seq_start`` pulse in the first cycle of period A at the
partition's pins) follows fixed rules, all counted in periods:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Period
   * - its tag maps to its FIFO
     - A
   * - it consumes input sample i
     - A + 4 + r i
   * - its output z[j] is mixed
     - A + 24 + j (0 before A + 24)
   * - after ``seq_stop`` in period R, it contributes 0, its FIFO is flushed and its tag unmapped
     - R
   * - it may be started again
     - R + 1

Handover
--------

A handover names a new chain, an old chain, or both, and the symbol S at which the new chain takes over. An add
has no old chain and a remove no new chain. The router sends the new chain W = 16 warm-up samples (the last 16
samples of symbol S-1 of that carrier, or any samples for an add) and then symbol S from input index 16 on. The
new chain's first sample of symbol S is z[16 r + gd], so the scheduler starts it C_t periods before the boundary:

.. code-block:: text

   A   = B(S) - C_t
   C_t = 24 + 16 r + gd

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Type
     - r
     - gd
     - C_t (periods)
   * - 0
     - 2
     - 11
     - 67
   * - 1
     - 4
     - 25
     - 113
   * - 2
     - 8
     - 53
     - 205

The scheduler issues the start when the time base is in symbol S-1 at position L(S-1) - C_t. Because symbols have
two lengths, the position uses the length of symbol S-1 itself, so a handover into the symbol after a long one
starts 8 periods later within symbol S-1 than one after a short symbol.

The scheduler reads the type from the core's copy of CHAIN_CFG when it decides the start, at the end of period
A - 1, and the partitions take type, bank and tag from their own copies at ``seq_start``, 19 core cycles later.
The core therefore holds a CHAIN_CFG write to chain c in the last cycle of each period and while a start of
chain c is on its way, so both copies are equal for every start.

The fade ramp comes from a 64-entry constant table:

.. code-block:: text

   T[j] = round(16384 * (1 - cos(pi (j + 1) / 65))),   j = 0 .. 63   (T[0] = 19, T[63] = 32749)

   FADE_new(n) = 0                 for n < B(S)
               = T[n - B(S)]       for B(S) <= n < B(S) + 64
               = 32768             afterwards
   FADE_old(n) = 32768 - T[n - B(S)]  during the ramp

The two fades add up to 32768 in every period of the ramp. The old chain gets ``seq_stop`` at period B(S) + 64.
A chain that takes no part in a handover has FADE = 32768 while it runs. Its first start is always an add.

The new oscillator starts at the phase that the old one reaches at the boundary, phase_new(B(S)) =
phase_old(B(S)), so a retune keeps phase continuity. For an add, phase_new(B(S)) = 0. Before B(S) the new
chain's phase is free because its fade is 0.

One handover is armed or in progress at a time, from the arm to the old chain's release. The interface
specification gives the outcome of a second arm, of a cancel and of the symbol check.


Engine
======

The engine serves chain (t mod 4) in cycle t, so the state read, pre-add, multiply and accumulate switch chains
in every cycle. A turn of one chain reads one 64-bit word from each state RAM and one 32-bit word from the
coefficient RAM, forms two pre-added pairs for I and two for Q (17 bits each), multiplies them by two 16-bit
coefficients in the four multipliers and adds the four products into the chain's I and Q accumulators. Each
chain has its own accumulators, so the accumulator loop (select the chain's accumulator, add, write back) is one
cycle long and never waits for another chain.

Memory scheme
-------------

The two state RAMs are mirrors. Every state write goes to both at the same address, and a turn reads one word
from each, called N and O, so that any two words of a delay line can be read in one turn. A word holds two
complex samples of one stage's input sequence, x[2w+1] in [63:32] and x[2w] in [31:0], with I in the upper 16
bits of each half. Note that this differs from the plan, which kept the newer half of each delay line in one RAM
and the older half in the other. With mirrored RAMs each chain needs one region, and any word can be read as N
or as O.

A turn pre-adds in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Mode
     - Pre-add
     - Use
   * - CROSS
     - N.hi + O.lo and N.lo + O.hi, two pairs
     - two pairs whose samples lie in two words
   * - SINGLE
     - N.lo + O.hi, one pair
     - the outermost pair of an even input
   * - HALVES
     - N.hi + N.lo, one pair
     - the innermost pair of an even input, whose two samples share one word

An odd input of a 23-tap stage is aligned with the words and takes 3 CROSS turns with the coefficient words
(c0,c1), (c2,c3) and (c4,c5). An even input takes 4 turns: SINGLE with c0, CROSS with (c1,c2) and (c3,c4), and
HALVES with c5. A 7-tap stage takes one CROSS turn for an odd input and two (SINGLE with c0, HALVES with c1) for
an even one. The centre tap y[2n+1] is N.lo of the last aligned turn or N.hi of the HALVES turn, and it bypasses
the multipliers, so it costs no turn.

An intermediate stage's output pair {centre tap, filtered output} is exactly the next stage's input pair, so every
stage input word takes one write turn. A result waits for its write turn in one pending register per chain.

Turn budget
-----------

The frame is 72 cycles, eight output periods. Chain c owns every fourth cycle, 18 turns a frame. Because 9 is
one more than 8, a chain's first turn moves by one cycle from period to period. In every period the chain uses
its first two turns (slots o and o + 4, with o from 0 to 3), and the third turn, which falls in slot 8 in one
period of four, is left idle. Each chain type runs a fixed program of two turns a period, indexed by the chain's
phase (period - A - 4) mod 16, so that pops, writes and multiply turns sit at fixed periods from the start.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 14 14 16

   * - Type
     - Program
     - Multiply turns
     - Write turns
     - Idle turns
     - Used
     - Pops
   * - 0
     - 4 periods
     - 14
     - 2
     - 2
     - 16 of 18
     - periods 0, 2
   * - 1
     - 8 periods
     - 13
     - 3
     - 2
     - 16 of 18
     - periods 0, 4
   * - 2
     - 16 periods
     - 13, then 12
     - 3, then 4
     - 2
     - 16 of 18
     - periods 0, 8

The counts are per 72-cycle frame. Type 2 runs two different frames in its 16-period program and uses 16 turns in
each. The plan's count gave type 2 17 turns, because it took the worse parity for stage 0 in every frame. The
program schedules the aligned and the misaligned input of stage 0 in different frames, so 16 turns suffice.

Every configuration fits, and because each chain uses only its own turns, every mix of four chains fits as well.
The programs, by period of the chain's phase (pops come in turn 0):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Period
     - Turn 0
     - Turn 1
   * - **Type 0**
     -
     -
   * - 0
     - write stage 0, pop
     - stage 0 even, SINGLE c0
   * - 1
     - stage 0 even, CROSS (c1,c2)
     - stage 0 even, CROSS (c3,c4)
   * - 2
     - stage 0 even, HALVES c5, pop
     - stage 0 odd, CROSS (c0,c1)
   * - 3
     - stage 0 odd, CROSS (c2,c3)
     - stage 0 odd, CROSS (c4,c5)
   * - **Type 1**
     -
     -
   * - 0
     - stage 1 odd, CROSS (c0,c1), pop
     - stage 0 odd, CROSS (c0,c1)
   * - 1
     - stage 0 odd, CROSS (c2,c3)
     - stage 0 odd, CROSS (c4,c5)
   * - 2
     - stage 1 even, SINGLE c0
     - stage 1 even, HALVES c1
   * - 3
     - write stage 1
     - stage 1 odd, CROSS (c0,c1)
   * - 4
     - stage 0 even, SINGLE c0, pop
     - stage 0 even, CROSS (c1,c2)
   * - 5
     - stage 0 even, CROSS (c3,c4)
     - stage 0 even, HALVES c5
   * - 6
     - stage 1 even, SINGLE c0
     - stage 1 even, HALVES c1
   * - 7
     - write stage 1
     - write stage 0
   * - **Type 2**
     -
     -
   * - 0
     - stage 2 odd, CROSS (c0,c1), pop
     - stage 0 odd, CROSS (c0,c1)
   * - 1
     - stage 0 odd, CROSS (c2,c3)
     - stage 0 odd, CROSS (c4,c5)
   * - 2
     - stage 2 even, SINGLE c0
     - stage 2 even, HALVES c1
   * - 3
     - write stage 1
     - stage 1 odd, CROSS (c0,c1)
   * - 4
     - stage 2 odd, CROSS (c0,c1)
     - write stage 2
   * - 5
     - stage 1 even, SINGLE c0
     - stage 1 even, HALVES c1
   * - 6
     - stage 2 even, SINGLE c0
     - stage 2 even, HALVES c1
   * - 7
     - write stage 2
     - stage 1 odd, CROSS (c0,c1)
   * - 8
     - stage 2 odd, CROSS (c0,c1), pop
     - write stage 0
   * - 9
     - stage 2 even, SINGLE c0
     - stage 2 even, HALVES c1
   * - 10
     - stage 0 even, SINGLE c0
     - write stage 2
   * - 11
     - stage 0 even, CROSS (c1,c2)
     - stage 0 even, CROSS (c3,c4)
   * - 12
     - stage 0 even, HALVES c5
     - stage 2 odd, CROSS (c0,c1)
   * - 13
     - write stage 1
     - stage 1 even, SINGLE c0
   * - 14
     - stage 1 even, HALVES c1
     - stage 2 even, SINGLE c0
   * - 15
     - stage 2 even, HALVES c1
     - write stage 2

The schedule table in the RTL is generated from these programs by the engine schedule script, which also
simulates the table bit-exact against a reference stage and checks the distances below.

Pipeline and read-after-write
-----------------------------

A result is visible 8 cycles after its last turn is decoded: decode, RAM read, capture, pre-add, multiply, pair
sum, accumulate and round. A RAM write completes at the edge that ends its issue cycle, so a read in any later
turn of the same chain sees it. Every read names a word written in an earlier turn of the same chain. The
distances in the schedule, taken over the four possible cycle offsets of a chain:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Type
     - Last multiply turn of a result to its write turn (at least 8)
     - Write of a word to its first read (at least 1 cycle)
   * - 0
     - no intermediate stage
     - 112 cycles
   * - 1
     - 12 cycles
     - stage 0: 40, stage 1: 24 cycles
   * - 2
     - 8 cycles
     - stage 0: 12, stage 1: 4, stage 2: 12 cycles

The pending register holds one result per chain, so each intermediate result's write turn must also come before
the next intermediate result is complete. The schedule script checks both bounds for every phase offset.

Latency
-------

Each stage starts at a fixed compute index relative to the pops, chosen by the schedule script: the least lag
that the writes allow for an intermediate stage, and the most lag that still meets every mix deadline for the
final stage.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Type
     - First compute index per stage
     - Outputs dropped before z[0]
     - Worst slack to the mixer's read
   * - 0
     - -8
     - 8 pairs
     - 12 cycles
   * - 1
     - -3, -9
     - 9 pairs
     - 8 cycles
   * - 2
     - -1, -3, -9
     - 9 pairs
     - 3 cycles

Each chain has a 2-pair output FIFO, and the mixer reads z[j] in period A + 24 + j (the low half for even j), in
internal slot 5 + c for chain c. Consumption of input i in period A + 4 + r i and the mix of z[j] in period A + 24
+ j are thus exact for every type. Symbol flags travel in a 15-bit shift register per chain at the input rate,
tapped at bits 14, 10 and 8. The flag of input i is seen at the pop of input i + q (q = 15, 11 and 9 for r = 2, 4
and 8) and leaves one period later. That is period A + 24 + r i + gd, because r q + 1 = 20 + gd for every type.

Coefficient writes
------------------

The coefficient RAM is free in write turns and idle turns. A logical write of c1 to c4 of a 23-tap stage changes
one half word in each pairing and takes two masked RAM writes. Every other logical write takes one. The worst
mix for the coefficient RAM is four type 0 chains, which leave 16 free cycles a frame. The interface allows a
burst of 4 logical writes and then one every 16 cycles, which is at most 9 RAM writes a frame. The schedule script
drove that pattern through the 4-entry buffer over 3,000 random mixes and phases, with a peak of 4 entries and
no overflow. The margin is thin, because the fifth write of such a burst finds one entry free.


Memories
========

Every partition has three SRAMs and the top one. All are single-port macros with a one-cycle read. The read data
is valid in the cycle after the read and is captured in a flop beside the macro's pins with no logic in between.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - Memory
     - Macro
     - Level
     - Contents
   * - state RAM new (``u_state_new``)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - partition
     - delay lines of all chains, two complex samples a word, read as word N
   * - state RAM old (``u_state_old``)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - partition
     - mirror of state RAM new, read as word O
   * - coefficient RAM
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - partition
     - two banks of coefficients, two 16-bit coefficients a word
   * - oscillator table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - top
     - 256 quarter-wave entries, sine in [31:16] and slope in [15:0]

Use of the state RAMs
---------------------

Chain c owns words 16c to 16c + 15 (address {chain, local[3:0]}). Each stage has a ring of a power-of-two number
of words:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 20 16

   * - Type
     - Stage 0 ring
     - Stage 1 ring
     - Stage 2 ring
     - Longest read back
     - Words used
   * - 0
     - 16 words at 0
     -
     -
     - 10
     - 16 of 16
   * - 1
     - 8 words at 0
     - 4 at 8
     -
     - 7, 3
     - 12 of 16
   * - 2
     - 8 words at 0
     - 4 at 8
     - 4 at 12
     - 7, 3, 3
     - 16 of 16

Each stage keeps a write pointer and a saturating write count per chain, and a read names its word by its
distance back from the write pointer. A word whose distance exceeds the write count is read as zero. This is how
a delay line starts at zero when a chain starts, without clearing the RAM.

Use of the coefficient RAM
--------------------------

The address is {bank, chain[1:0], stage[1:0], word[2:0]} and the data {first coefficient [31:16], second
[15:0]}:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Words
   * - 23-tap (stage 0)
     - 0 (c0,c1), 1 (c2,c3), 2 (c4,c5), 3 (c1,c2), 4 (c3,c4)
   * - 7-tap (stages 1 and 2)
     - 0 (c0,c1)

SINGLE turns use the first half of a word and HALVES turns the second, so c0 and c5 need no words of their own.
Two banks of four chains use 56 of the 256 words. The host writes coefficients through the logical address of
the interface (bank, chain, stage, index), and the partition places them.

Use of the oscillator table
---------------------------

The table pipeline has 9 slots per output period. Slots 0 to 7 look up the cosine and the sine of chains 0 to 3,
and slot 8 is free. A posted 32-bit table write from the holding register takes slot 8, or an earlier slot after
the last lookup of every chain whose fade is not 0, in place of that slot's lookup. The lookups that it replaces
belong to chains whose fade is 0, so their values are 0 anyway, and the chains that are heard use the new entry
from the next period on. Every period's values of those chains therefore come from one table, and a table write
waits at most one output period (65.1 ns).

While chain 3's fade is 0, slots 6 to 8 at least take writes. An entry is then written within 7 cycles of the
core applying its high half, and the next high half can be applied a cycle later, inside the 8.3 cycles (60 ns)
between two ring packets, so the table keeps up with the ring's rate. While chain 3's fade is not 0, slot 8 alone
takes one entry per period, and high halves sent back to back outrun it. The interface specification gives the
resulting write rate. A 256-entry table needs 512 ring packets, two per entry.


Ingress FIFO and the router's lead
==================================

Ready and data each pass three registers between the pins and the FIFO. Data passes the top's pin flop, the
top's pipeline stage and the partition's input register, and ready passes the partition's output flop, the top's
pipeline stage and the top's pin flop. When ready falls inside the partition, the router sees it three cycles
later, and a sample that the router sent in that cycle reaches the FIFO three cycles after that. Up to six
accepted samples of any tag can therefore be on their way when ready falls. Ready is low whenever any running
chain's FIFO has fewer than 7 free entries, so six samples in flight always fit, with one entry to spare.

A FIFO of 16 entries with ready falling at 7 free lets a slot hold up to 9 samples that the engine has not yet
consumed. This is the router's lead. For a chain started at map period A, input i may be sent from the start of
period max(A, A + 4 + r (i - 9)) + 1, which is after input i - 9 has been consumed, and must reach the pins at
least 2 periods before period A + 4 + r i, when it is consumed. A router that keeps inside this window never sees
ready fall, so one slot that runs at the full lead never stalls the others.

The interface specification gives the pin-level cycles of these rules.


Oscillator pipeline
===================

The value for period n is delivered to the partitions during period n - 1. One table access serves one value
(the cosine or the sine of one chain), and the pipeline takes a new address in every cycle. Slot s of a period
(s = 0 to 7) serves chain s/2, the cosine in even slots and the sine in odd ones. From the table address register
to the partition's input register the value of slot s passes these stages, each loaded at the end of the cycle
given:

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Stage
     - Cycle
     - Register
     - Contents
   * - 1
     - s
     - table address register
     - index from the folded phase (plus 2^30 for the cosine), or the address of a table write
   * - 2
     - s + 1
     - SRAM input latch
     - table access, data out in the next cycle
   * - 3
     - s + 2
     - capture flop beside the macro
     - sine and slope entry, no logic before it
   * - 4
     - s + 3
     - slope product
     - d x frac (16 x 10 bits)
   * - 5
     - s + 4
     - interpolated value and envelope
     - s + ((d x frac + 512) >>> 10), negated in the lower half wave, and e of the chain
   * - 6
     - s + 5
     - envelope product
     - value x e (18 x 17 bits)
   * - 7
     - s + 6
     - rounded value
     - rounded and saturated to 18 bits
   * - 8
     - s + 7
     - broadcast register
     - source of the die-wide nets to the four partitions
   * - 9
     - s + 8
     - partition input register
     - end of the path

The path from the address register to the partition's input register is 8 cycles, against the specification's
limit of 10. The two spare cycles can take a repeater register on the broadcast if the wire to the farthest
partition (up to 1.9 mm) does not fit one period after the kit update. The broadcast register drives the four
partitions' nets and nothing else, because these die-wide nets take the capacitance increase hardest.

The envelope e_c = (GAIN_c x FADE_c(n)) >> 15 is computed once per period for each chain, in cycle c, by one
16 x 17 multiplier, and held in a register per chain. The phases advance at the end of cycle 8. A slot that takes
the posted table entry loads its address in place of a lookup, and the SRAM takes the entry at the end of the next
cycle. For slot 8 that is the end of cycle 0 of the next period, before that period's first lookup. A handover
copies phase_old + FREQ_old (or 0 for an add) into the new chain at the end of period B(S) - 1, so that
phase_new(B(S)) = phase_old(B(S)).


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Clock
     - Port
     - func mode
     - shift mode
     - Level
   * - ``core_clk``
     - ``core_clk``
     - 7.233 ns (138.24 MHz)
     - 50 ns
     - both
   * - ``ring_clk``
     - ``ring_clk``
     - 20 ns, asynchronous to ``core_clk``
     - 50 ns
     - top only

The two modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1). Setup uncertainty is 0.22 ns on ``core_clk`` and 0.6 ns on ``ring_clk``, and hold uncertainty
is 0.05 ns on both, in both modes.

The only crossings are in the top: the write FIFO from the ring node to ``hduc_regs`` (Gray-coded write, read
and done pointers, 8 entries of address and data), the status snapshot back to the ring node (a request and acknowledge handshake,
both synchronized), the two reset synchronizers, and each domain's reset synchronized into the other domain. The
partitions have one clock and no crossing. Their ``core_rst_n`` comes from the top's synchronizer and is timed
as a synchronous signal (recovery and removal).

The crossing paths are bounded by a maximum delay of 7.0 ns, one core period less margin, so that no bit of a
Gray pointer or of the handshake skews past a sampling edge of the faster clock. Their hold checks are off,
because the two clocks have no phase relation.

Clock gating
------------

Release 1.1 clocks a register only in the cycles in which it loads. Each group of flops that shares a load
enable sits behind one ``hduc_clock_gate``, whose test enable is ``scan_en``, so every gate is open in ``shift``
mode and scan shift clocks every flop. A gated register loads its D input on every edge of its gated clock and has
no hold multiplexer in front of it. A gate that sticks closed is then a functional fault that the testbench
sees, and so is a gate that sticks open in front of a register that holds state. A pipeline register gated by
its stage's valid bit, or a data register gated by its strobe, only loads a value that nobody reads when its
gate sticks open, so there the fault shows as power and not at any output (about 1,000 flops of the partition). The group sizes follow from the measured power of release 1.0.2 (``runs/power_breakdown_1_0_2.rst``):
a flop clocked in every cycle costs 5 to 7 uW, a flop behind a closed gate under 0.1 uW and a gate 2 to 4 uW, so
a gate pays for itself from about four flops that load in a minority of cycles. Single flops, status bits and the
engine's turn control stay on the free clock.

.. list-table:: Partition clock gates
   :header-rows: 1
   :widths: 30 34 18 18

   * - Group
     - Enable
     - Gates
     - Flops each
   * - data port registers (``ing_data``, ``osc_value``, ``cfg_wdata``, ``cfg_addr``)
     - the port's own strobe (``cfg_addr`` on a write or read)
     - 4
     - 10 to 32
   * - ingress write pointer, read pointer, count, discard count
     - a push, a pop, a change of count or of discard count, or a flush
     - 4 per chain
     - 4, 5 or 16
   * - ingress FIFO store
     - a push
     - 1 per chain
     - (16 entry gates)
   * - ingress FIFO entry
     - the write pointer, on the store's gated clock
     - 16 per chain
     - 33
   * - engine ring pointer and count
     - a write turn of that chain and stage, or the chain's start
     - 12
     - 8
   * - state RAM addresses, coefficient RAM address
     - a turn that accesses the RAM
     - 2
     - 12 and 8
   * - state write data, coefficient write data
     - a write turn, a coefficient write taken
     - 2
     - 64 and 17
   * - state RAM new, state RAM old and coefficient captures
     - a MAC turn two cycles before (not for a masked word or an unread old RAM)
     - 3
     - 64, 64 and 32
   * - pre-add and coefficient operands, products, pair sums
     - the turn's valid bit in that pipeline stage
     - 3
     - 100, 132 and 68
   * - chain input pair halves, symbol flags, centre tap, accumulators, pending word
     - a pop of that half or either half, a centre load, a sum, a pending load, or the chain's start
     - 6 per chain
     - 15 to 72
   * - output pair FIFO entries
     - a push to that entry
     - 2 per chain
     - 64
   * - mixer captured oscillator values
     - the oscillator strobe for that chain and sine or cosine
     - 8
     - 18
   * - mixer working values
     - the period edge
     - 1
     - 144
   * - mixer operands, products, mixed sums
     - the mixer slots, then their valid bits
     - 3
     - 68, 136 and 70
   * - chain sum, egress data
     - a mixed sample, the last chain's sum
     - 2
     - 74 and 32
   * - chain configuration
     - a write to that chain's configuration register
     - 4
     - 6
   * - coefficient write buffer
     - an accepted write
     - 1
     - (4 entry gates)
   * - coefficient write buffer entry
     - the buffer's tail, on the buffer's gated clock
     - 4
     - 24
   * - register read data
     - a register read
     - 1
     - 16

The ingress FIFO entries and the coefficient buffer entries are gated twice. The entry gates run on the clock of
the store's or buffer's gate, so they are clocked only in the cycles of a write and cost almost nothing while
idle.

A gate's clock pin is clocked earlier than the flops that it drives, by the tree below it, so its enable has
less of the period than a flop's D input. The enables come from flops or from short logic, except those that
pass through the engine's turn decode: the engine's write and pop enables, the chain state's pop gates, and the
ingress store, pointer, count and discard gates, which see the pop through the underrun logic. The worst of these
runs from ``decode_chain`` across the gap beside state RAM new to an ingress store gate, and it is timed at both
corners like any other path, before and after the kit update.
The gating checks are part of the setup and hold checks of both modes. The data port registers' gates take
their enable from a partition input, within the partition's 4.5 ns input budget.

The engine keeps a state RAM disabled for a MAC turn whose word is masked to zero before the chain's start, and
state RAM old disabled in the turns that read state RAM new alone, since nobody uses their read data. A stopped
chain takes no centre, sum, pending or output-pair load from the turns still in its pipeline, as under the
per-chain gate of release 1.0.2.

The top level gates its own registers with 43 clock gates, 39 of them new, and 2,223 of its 2,793 flops sit
behind one. The enables come from flops through short logic: the slot counter (the oscillator phases in cycle 8,
each envelope in its own cycle, the scheduler's period registers in cycle 8), the valid bit of the stage before
(the oscillator pipeline, the ingress payload stage, the egress stages), a partition's read valid (the read
words) and the core registers' own load conditions. A gate in front of registers with a reset is also open while
the reset is asserted. The ingress pin flops are not gated, because their enable would come straight from an
input pin, and the egress pin flops stay on the free clock as in release 1.0.2. No gate drives ten registers or fewer, since the tree builder may leave such a net without a tree. The
least setup margin of the top's gate enables is at the scheduler's divider, symbol and arm gates, whose enables
pass through a 16-bit compare and lead the launching flop's clock by about 0.7 ns.
The four gates of release 1.0 (configuration, table, ring image and write FIFO entries) keep their hold
multiplexers. At the workload run the phases, envelopes, port payloads and scheduler registers are clocked in
about one cycle in nine or fewer, and the oscillator pipeline in eight of nine (``runs/top_clock_gating.rst``).

The scheduler keeps three periods of symbol-flag history. The lag between a partition's first egress sample and
the scheduler's own count is always 3 periods, which the rule proof ``rule_symbol_lag`` shows from the first
reset on, so the four further entries and the measured lag of release 1.0.2 are gone.

Reset lengths
-------------

Both resets are asynchronous and active low, asserted at once and released through two flops of their own
clock. Either reset clears both ends of the write FIFO and of the snapshot handshake, each end in its own domain.
In the surviving domain the synchronized reset of the other domain first blocks FIFO reads (core side) or
writes (ring side) and snapshot captures, and only then clears that end. The incoming Gray pointer is delayed by
two flops more than the block, so a half-changed pointer never makes a stale entry look valid.

The ring end judges lost writes at a core reset by a third Gray pointer, the done pointer. The core moves it one
entry a cycle up to the read pointer, and holds it one entry behind the read pointer while a popped write waits in
the execute register, a table write waits for its slot, or a partition reports a coefficient write still in its
buffer (``coef_busy``). The ring end therefore sees the write and done pointers equal only once every write it has
pushed is in its register or SRAM, and a core reset in any cycle before that sets RING_STATUS[0]. The done pointer is
never more than two entries behind the read pointer, so the write pointer leads it by at most 10 entries, and the
4-bit pointers of the 8-entry FIFO cannot wrap onto each other however long the core stays busy. A clear at a ring
reset sets the done pointer one entry behind the cleared read pointer while a write that the core took before the
reset is still under way, so that a core reset before that write is done still reports it.

The minimum length of each reset is 16 ``ring_clk`` cycles (320 ns). It has to cover the other domain seeing the
reset, blocking and clearing its end, and a snapshot handshake in flight settling:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Core reset alone
     - Ring reset alone
   * - other domain's synchronizer sees the assertion
     - 2 to 3 ``ring_clk``
     - 2 to 3 ``core_clk``
   * - block, then clear of that end of the FIFO and the handshake
     - 1 ``ring_clk``
     - 1 ``core_clk``
   * - subtotal
     - 4 ``ring_clk``, 80 ns
     - 4 ``core_clk``, 29 ns
   * - one snapshot word in flight (request through 4 ring flops, acknowledge through 2 core flops)
     - 120 ns
     - 120 ns
   * - total
     - 200 ns
     - 149 ns
   * - minimum reset length
     - 320 ns
     - 320 ns

The core reset is the longer case, and 320 ns leaves 120 ns of margin over it. The partitions' pipelines are
cleared at once by the asynchronous reset and need no clock during it. The interface specification gives what
each reset does at every port.


Test
====

Every flop is a scan flop, and every clock gate is forced open by ``scan_en``. Each partition has 4 chains
(``scan_in[3:0]`` to ``scan_out[3:0]``). The top has 3 core chains and one ring chain. Top scan bits 4a to 4a+3
serve partition a, bits 16 to 18 the top's core chains and bit 19 the ring chain. No chain mixes clock domains or
ends on the first stage of a synchronizer. In ``shift`` mode both clocks run at 50 ns (20 MHz) and the reset
synchronizers are bypassed by ``test_mode``, so the reset pins control the flops directly.

The RTL has the scan ports, ties ``scan_out`` to 0 and leaves ``scan_in`` unread. The flow swaps the flops for
scan flops after the floorplan and stitches the chains by location after a first global placement.


Timing budgets
==============

SRAM read path
--------------

The SRAM read is the longest path of the design. The slow Liberty of both macros gives 5.15 to 5.30 ns from
``A_CLK`` to ``A_DOUT`` for clock slews up to 0.2 ns and loads up to 10 fF, and this document uses 5.2 ns. The
budget from the RAM clock pin to the capture flop at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 7.233
   * - setup uncertainty
     - -0.220
   * - SRAM clock to output
     - -5.200
   * - 5% late derate on the read
     - -0.260
   * - setup of the capture flop (``sg13g2_sdfrbpq_1``, sharp slews)
     - -0.340
   * - left for the output net, clock skew and clock derate
     - 1.213

The macro's output slows by about 2.2 ps per fF of load, so 1.2 ns is ample for a short net and nothing else. A
capture flop far from the pins, or any gate before it, would eat the margin.

After detailed placement with ideal clocks, the read of state RAM old takes 5.42 ns with the derate, and its path
to the capture flops has had 0.78 ns of slack or more in every placement so far, through one repair buffer.

The clock tree stage hangs each SRAM's clock pin on its own early branch, which starts at the tree buffer that
leads the registers' mean clock arrival by at least 0.8 ns at the slow corner, and ends in one ``sg13g2_buf_4``
beside the pin. The read path gains that lead, less the 5% derate on the two uncommon branches. The paths into
the SRAMs lose it, and they can afford it:

.. code-block:: text

   read path       1.213 + 0.8 = about 2.0 ns for the output net and the branch derate
   write path      7.233 - 0.22 - 0.8 - 0.5 (A_WEN, A_MEN setup) = about 5.7 ns from flop to RAM pin
   input hold      1.05 - 0.8 = 0.25 ns on A_DIN and A_BM, 0.05 ns on A_ADDR, before the flop's clock to output

In the gated layout of release 1.1 (commit ``deb2316``) the registers' mean clock arrives at 1.541 ns at the slow
corner and the SRAM clock pins at 0.788 ns (coefficient RAM), 0.807 ns (state RAM new) and 0.851 ns (state RAM
old), so the leads are 0.69 to 0.75 ns, under the 0.8 ns above. The read path then gains about 0.05 to 0.1 ns
less, and the paths into the SRAMs have as much more. Sign-off's setup and hold at every SRAM pin still pass.

The early clock is what makes the hold of the RAM inputs cheap. At the slow corner the macros need 0.85 ns of hold
on ``A_ADDR`` and 1.05 ns on ``A_DIN`` and ``A_BM``, against about 0.3 ns of clock to output of a flop. Without the
early clock each input net would need about six hold buffers, about 1,200 cells per partition. The hold that
remains is repaired with buffers, never with delay gates, because the kit update bans them.

Port budgets
------------

The top's port budgets are the specification's: 3.3 ns of input delay on ingress, 3.6 ns of output delay on
egress (``ing<a>_ready`` included) and 8 ns each way on the ring, all in ``func`` mode, and 10 ns on every port
in ``shift`` mode. Ports are driven by ``sg13g2_buf_4`` and loaded with 15 fF. Because every top port has a flop
at the pin, each budget is one register to pin path. The partition's ports are registered on both sides, so every
boundary path is one period from a flop on one side to a flop on the other, and the budgets split that period:

.. code-block:: text

   inside the partition = 7.233 - 4.5 - 0.22 = 2.51 ns

The 2.51 ns inside cover a flop and the short wire between it and the north pins, where the input and output
registers are placed. The 4.5 ns outside go to the top, which has the longer wires: the oscillator broadcast runs
up to 1.9 mm from the middle of the strip. The reset from the top's synchronizer spreads to every register of the
partition, so it keeps 3.5 ns inside and gets 3.5 ns outside. Budgets are measured from the mean clock arrival
at the port registers.

After placement with ideal clocks the split holds on both sides. In the top the latest arrival at a partition
input is 3.38 ns (``u_ant3/ing_data[2]``) and 3.24 ns for the oscillator broadcast (``u_ant0/osc_value[17]``),
both inside 4.5 ns. Inside the partition every input register has at least 2.02 ns of slack from its pin, every
output at least 1.35 ns, and the reset 0.99 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Port budget
     - Value
     - Source
   * - top input delay, ingress and test inputs
     - 3.3 ns
     - specification
   * - top output delay, egress and ``ing<a>_ready``
     - 3.6 ns
     - specification
   * - ring input and output delay
     - 8.0 ns
     - specification
   * - partition inputs and outputs, ``func``
     - 4.5 ns
     - derived below
   * - partition ``core_rst_n``, ``func``
     - 3.5 ns
     - derived below
   * - every partition port, ``shift``
     - 10 ns
     - the top's ``shift`` budget


Power budget
============

The block's power is measured on the final netlist of each level with extracted wires, running the testbench's
``workload`` run at the signed-off period, with a sample held 9.0 cycles. Release 1.0.2 measured 30.8 mW for the
partition and 143.0 mW for the block, of which 20.6 mW is the top's own (the sine table SRAM 2.85 mW). Release
1.1 sets a budget of at most 23.0 mW for the partition and 110.0 mW for the block, before and after the kit
update. The budget is derived from the measured breakdown (``runs/power_breakdown_1_0_2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - 1.0.2 measured
     - 1.1 budget
     - Reason
   * - partition SRAMs
     - 4.9 mW
     - 4.9 mW
     - every read is used
   * - partition flops
     - 14.5 mW
     - 8.0 mW
     - 3,000 gated flops from 3 to 7 uW to under 1 uW
   * - partition clock tree and gates
     - 6.4 mW
     - 5.0 mW
     - the branches below closed gates stop
   * - partition combinational logic
     - 5.1 mW
     - 4.6 mW
     - fewer hold multiplexers, idle multipliers hold their inputs
   * - margin
     -
     - 0.5 mW
     -
   * - partition
     - 30.8 mW
     - 23.0 mW
     -
   * - four partitions
     - 123.3 mW
     - 92.0 mW
     -
   * - top's own logic and the sine table
     - 20.6 mW
     - 18.0 mW
     - oscillator, scheduler and port registers gated
   * - block
     - 143.0 mW
     - 110.0 mW
     -

Each of the four sign-off configurations holds its power figure as a goal. The top's run adds each partition's
power as that of a macro, and that value is written by ``scripts/gen_macro_power.py`` from the partition's own
sign-off report of the same build. ``make signoff`` fails when the two differ.


Floorplan
=========

The die is about 2.5:1. Four partitions sit in a row below a top strip, with channels of at most 30 um between
them. All ingress and egress pins are on the north edge, the ingress group in the west half and the egress group
in the east half, in the sample router's order, which puts the four antennas' copies of each bit side by side
(``ing0_data[0]``, ``ing1_data[0]``, ``ing2_data[0]``, ``ing3_data[0]``, ``ing0_data[1]``, ...). The order is
written once, as data, and the pin placement script reads it.

Partition size
--------------

The partition's outline is sized for 54% starting utilization of the clock-gated netlist of release 1.1, counted
as the floorplan check counts it: the cells and macros in the floorplan stage's layout over the core area. The
synthesized partition has 23,021 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - synthesized cells
     - 439,594.6 um2
   * - two 64 x 64 macros (784.48 x 64.36 um each)
     - 100,977.3 um2
   * - one 256 x 32 macro (416.64 x 118.78 um)
     - 49,489.5 um2
   * - total at the floorplan
     - 590,061.4 um2
   * - core area at 54%
     - 1,092,706 um2

The state RAMs are 784.48 um wide, and the traffic between the interface band and the engine band passes beside
state RAM new in a gap of at least 100 um, so the core is at least 884.5 um wide. The partition's width plus one
channel is a whole number of TopMetal1 strap pitches, so that the top's straps land on the partition's. Thirteen
pitches, as in release 1.0, make the die about 1.1 mm2 larger than twelve (see Die size), and eleven leave no
gap, so the width is twelve pitches less one channel of 10 um:

.. code-block:: text

   die width   = 12 x 75.6 - 10 = 897.2 um          core 887.52 um (1,849 sites), margins 4.8 um
   rows        = 1,092,706 / 887.52 / 3.78 = 325.7, taken as 326
   die height  = 326 x 3.78 + 2 x 7.56 = 1,247.40 um
   utilization = 590,061.4 / (887.52 x 1,232.28) = 53.95%   (325 rows give 54.12%)
   gap         = 887.52 - 784.48 = 103.04 um beside state RAM new

About 410 nets cross the gap (330 signal nets, 83 scan nets and the clock), and the routed layout uses
nearly all of its 428 vertical Metal2 and Metal4 tracks. An RTL change that adds more than about 20 crossing
nets must first cut others or take a thirteenth strap pitch.

The outline is 897.20 x 1,247.40 um (1.119 mm2). Releases 1.0 to 1.1 used 962.80 x 1,315.44 um (1.267 mm2),
sized for the netlist before clock gating, which starts at 47.6% in it. The floorplan stage holds the outline,
stops if the width plus one channel is not a whole number of strap pitches, and records the starting
utilization, which the floorplan check holds to 54% within 0.5% either way.

The partition has 165 pins, all on its north edge, at an average pitch of about 5.4 um (5.8 um in the earlier
outline). The four scan inputs and four scan outputs are placed over the columns of their chains, and every other
pin is kept 1.92 um (four tracks) clear of each scan pin. Without that keep-out two egress pins took the tracks
beside a scan pin, and the top's router could reach the three pins only with a short.

Partition floorplan, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band
     - Contents
   * - interface band
     - ingress FIFOs, oscillator and configuration registers, mixer, fade sum and egress under the north pins,
       with the coefficient RAM (pins facing south) and its address, write data and capture registers
   * - state RAM new
     - pins facing south, towards the engine, and east of it the gap with the crossing buffers
   * - engine band
     - pre-adders, multipliers, accumulators and the capture flops of both state RAMs
   * - state RAM old
     - on the south core edge, mirrored (MX) so that its pins face north, towards the engine

State RAM old sits at the west end of the south edge, mirrored (MX). State RAM new sits at the west edge (R0), at
the height that the placement bands below give it, and the coefficient RAM at the east edge with its top 120 um
below the core's top (R0), which leaves the interface band under the pins. IHP SRAMs are never rotated by 90
degrees, because their Metal2 signal pins and Metal4 supply pins need their own orientation. Each macro has a
placement keep-out of 10 um, and 20 um on its pin side, and its capture flops sit beside its pins.

Placement bands
---------------

State RAM new spans 784 um of the core's 888 um, and the placer's wire model does not see it. The model takes a
net's length from the box of its pins, as if the net could cross the RAM, but a net between the two bands is
routed round the RAM's east end, through the gap:

.. code-block:: text

   state RAM new with keep-outs   784.48 + 10 = 794.5 um from the core's west edge, 64.36 + 20 + 10 = 94.4 um high
   net with pins just below and just above its west end
     placer's estimate            about 94 um
     route through the gap        2 x 794.5 + 94 = about 1,680 um

Left to itself, the placer put cells of both bands on either side of the RAM. On the layout signed off from
commit ``5b396f5``, 339 routed nets went round state RAM new, ten of them clock leaves
(``runs/placement_bands.rst``). Whatever crosses between the interface band and the engine band must use the gap,
so the flow (``flow/bands.tcl``) keeps the two bands apart and makes every crossing net pass the gap in a way that
the placer can see:

- Registers are sorted into the two bands by name (``band_patterns`` in ``flow/hduc_antenna.tcl``). A gate takes
  the band of the nearest register in its fan-in, through nets of at most 24 pins, and a few passes then move each
  gate to the band in which fewer of its nets cross. About 400 nets cross.
- The macros stage places state RAM new at the row where the cells of both bands fill the same share of their
  free area. The engine band has the rows between the state RAMs and those beside state RAM old, and the interface
  band the rows above state RAM new less the coefficient RAM and its keep-out. In the current build the lower
  edge of state RAM new is 529.20 um above the partition's south edge.
- Global placement fences each band. Every crossing net other than a clock gets two ``sg13g2_buf_4`` in the gap,
  one in a strip along the RAM's edge on the driver's side and one in a strip along its edge on the loads' side.
  Each part of the net then looks as long as its route will be, the placer draws the crossing logic towards the
  gap, and no part of the net turns a corner over the RAM. The buffers are kept from repair, which would
  otherwise remove them once the placer had used them. Nets that the scan stitching makes cross are buffered the
  same way, and every cell that placement adds joins the band of most of its neighbours.
- The fences are taken off at the end of global placement, before repair and legalization.

With the bands, no routed net goes round state RAM new. The nets that still detour go round the coefficient RAM,
and none of them is on a failing path (``runs/placement_bands.rst``). ``make detours`` lists every net whose route
goes round a macro on the final layout of each level.

Die size
--------

The die is four partitions, three channels of 10 um and two edges of 10.08 um wide, and the top strip takes the
height that the partitions leave at about 2.5:1. The floorplan check accepts 2.45 to 2.55.

.. code-block:: text

   core width  = 4 x 897.2 + 3 x 10 = 3,618.8 um, taken as 7,540 sites = 3,619.2 um
   die width   = 3,619.2 + 2 x 10.08 = 3,639.36 um
   die height  = 392 x 3.78 = 1,481.76 um (2.456:1), core 386 rows = 1,459.08 um
   top strip   = 1,459.08 - 1,247.40 - 5 (partition keep-out) = 206.68 um

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 to 1.1
     - Release 1.2
   * - partition outline
     - 962.80 x 1,315.44 um
     - 897.20 x 1,247.40 um
   * - channel
     - 20 um
     - 10 um
   * - die
     - 3,931.68 x 1,572.48 um
     - 3,639.36 x 1,481.76 um
   * - die area
     - 6.182 mm2
     - 5.393 mm2 (12.8% less)
   * - aspect ratio
     - 2.50
     - 2.456
   * - top strip height
     - 229.36 um
     - 206.68 um
   * - north pin pitch
     - 13.44 um
     - 12.48 um

The height was chosen from two trials of the top through global routing (``runs/outline_1_2.rst``). At
exactly 2.5:1 (385 rows, 1,455.30 um) the strip is 180.22 um, and global routing left 621 gcell edges short
of tracks around the table RAM, where the strip's horizontal traffic has only Metal5 over the RAM. The tallest
die within the check's range, 392 rows, gives the strip 26 um more, and its global route found every gcell edge
with free tracks. The top routed with no router marker and the flow's setup slack of +0.44 ns, as in release 1.1.
The partition's width is fixed by the strap rule and the gap, so a still shorter die would come only from a
shorter strip.

Top strip
---------

The ring node is placed at the west end near ``ring_in_*`` and a retiming stage before ``ring_out_*`` at the east
end. The oscillator, its table and the scheduler are at the middle, so the broadcast reaches each partition in at
most 1.8 mm. The port flops are along the north edge under their pins, and each antenna's gather and scatter
stage is above its own partition.

The north edge carries 286 pins: 152 ingress pins (4 x 38), 132 egress pins (4 x 33), ``core_clk`` and
``core_rst_n`` at the middle, at a pitch of 12.48 um. Because of the interleaving, every antenna's bus spreads over
half the die width and is gathered horizontally to its own partition. The widest vertical cut, at the middle of the
die, is crossed by the ingress of antennas 2 and 3 (76 wires), the egress of antennas 0 and 1 (66 wires) and the
broadcast and configuration buses, 441 routed nets in all (445 in release 1.1). Metal3 and Metal5 have about 980
horizontal tracks across the 206.68 um strip, but the table RAM blocks Metal1 to Metal4 over 119 um of that height,
so over it only Metal5 crosses (133 wires on 282 tracks). The table RAM is centred, with its top 13.52 um below the
core's top (10 um rounded down to a row), which leaves 74.38 um of all layers between its pin side and the
partitions' keep-out. The top's cells fill 44.7% of the strip outside the table RAM at placement and 48.8% on the
routed layout, and the placement density is 0.45.

Power grid
==========

Signals route on Metal2 to Metal5, within the specification's Metal1 to Metal5, and Metal1 carries the cells'
rails. The grid has three layers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Layer
     - Size
     - Use
   * - Metal1
     - 0.44 um rails
     - along the rows, joined to TopMetal1 by via stacks
   * - Metal5
     - 2.0 um, 20 um pitch, 8 um offset
     - horizontal straps over each SRAM only, joined to the SRAM's Metal4 supply pins and to TopMetal1
   * - TopMetal1
     - 2.2 um, 75.6 um pitch
     - vertical straps to the die edge, VDD and VSS 37.8 um apart. They are the supply pins of each level.

The Metal5 offset matters. A 64 x 64 RAM's array supply pins (``VDDARRAY``) cover only the part of the RAM away
from its signal pins, about the upper 19 um in R0, and a 30 um pitch with a 7.5 um offset left them without a VDD
strap. Note that this grid differs from the plan, which had Metal5 straps over the whole core. Away from the
SRAMs the rails join TopMetal1 directly.

The partition's straps start 13.6 um from its core edge. The top computes its own offset (18.4 um) from the
partitions' pin positions, so that its straps lie exactly on the partitions' straps with the same pitch, and the
two levels join by overlap. The top's grid generator stops its straps about 3 um short of each partition, so the
top adds a short TopMetal1 piece from each partition strap to the strap above it. TopMetal2 belongs to the chip,
which feeds the top's TopMetal1 straps at their crossings with its TopMetal2 straps. Those crossings are the top's
power sources. The block itself uses no TopMetal2 and has no rings.

The drop inside a partition adds to the drop in the top grid that feeds it, so the specification's 2% static
IR-drop limit per rail is shared out between the levels:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Limit
     - Measured
   * - partition, from its TopMetal1 straps to every cell
     - 1.1%
     - 0.093%
   * - top, from the TopMetal2 crossings to the partitions' straps and the top's cells
     - 0.8%
     - 0.085%
   * - sum against the specification's 2%
     - 1.9%
     - 0.178%

The 0.1% left over covers the difference between the partition's own analysis, which takes its straps as ideal
sources, and the real strap voltage that the top delivers. The measured figures come from the whole sign-off
runs of the clean-checkout run of commit ``e1017a8``; the top's figure rests on the chip's TopMetal2 pitch that
the integration notes state.


Flow
====

The flow is the project's own Tcl, one script per stage in ``flow/``, driven by make. Each stage reads the previous
stage's database and writes its own into ``build/<level>/``. The settings of each level are in
``flow/hduc_antenna.tcl`` and ``flow/hduc_top.tcl``, arranged by stage.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Stage
     - Output
     - Work
   * - synthesis
     - ``synth.v``
     - full RTL against the slow Liberty and the SRAM views, registers kept, same polarity, with no scan flop and
       none of the six cells that the kit update bans
   * - floorplan
     - ``1_floorplan``
     - the outline, rows, and tracks on the cells' grid, and the starting utilization that results
   * - macros
     - ``2_macros``
     - SRAMs found by query and placed with their keep-outs, state RAM new at the height that loads both bands
       alike. The top places its four partitions in a row and its table RAM.
   * - pins
     - ``3_pins``
     - the partition's pins on its north edge, scan pins over their chains and the other pins kept off them. The
       top's north pins in the sample router's order (``flow/hduc_top.north_pins``).
   * - scan swap
     - ``4_scan_swap``
     - every flop swapped for its scan twin
   * - power grid
     - ``5_grid``
     - rails and straps of the section Power grid
   * - global placement
     - ``6_place_global``
     - the partition's bands fenced and its crossing nets buffered in the gap, timing-driven placement, scan chains
       stitched by location, port buffers, incremental placement, fences taken off
   * - detailed placement
     - ``7_place_detail``
     - repair on the placement estimates, legalization, and the checks of constraints, macros and supplies
   * - clock tree
     - ``8_cts``
     - the register tree with the early branch to the SRAM clock pins, then setup and hold repair with buffers
   * - global route
     - ``9_route_global``
     - diodes at the partitions' pins (top only), global routing, two rounds of repair aimed 0.15 ns (partition)
       and 0.3 ns (top) past zero, and antenna repair
   * - detailed route
     - ``10_route_detail``
     - routing on Metal1 to Metal5, antenna repair
   * - finish
     - ``11_finish``
     - fill, then timing at the slow and fast corners with sign-off's extraction, and the worst clock-pin slew at
       the slow corner
   * - last repair
     - ``12_repair``, ``final.def``, ``final.v``
     - the ECO script with the kit's views: repair on the extracted wires, only added and resized cells moved, and
       the touched nets rerouted
   * - GDS
     - ``final.gds``
     - the routed layout with the cells, the SRAMs and, in the top, the partition's GDS merged in by KLayout
   * - abstract views
     - ``abstract/``
     - the partition's LEF, and its Liberty of each corner from sign-off's extraction, one corner at a time
   * - hand-off views
     - ``build/handoff/``
     - the views of both levels, before and after the kit update ECO
   * - kit update ECO
     - ``build/eco/<level>/``
     - the ECO script with the updated views, on ``12_repair`` of the partition and ``11_views`` of the top
       (subsection Kit update ECO)

The partition is hardened first, and the top reads its LEF and per-corner Liberty views. All four partitions are
the same GDS. The tools that run each stage are listed in the tools README.

The flow times every routed layout with sign-off's extraction. ``extract_as_signoff`` (``flow/common.tcl``)
extracts with the kit's rules and sign-off's cut resistances, and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast corner, as sign-off does. The wire estimates at placement, clock tree and global route carry
the same scaling of each corner. Repair on the global routes therefore aims only a little past zero, and the top
aims further than the partition because its die-wide nets take the kit update's heavier wires hardest. A
global-route estimate can still be lighter than the extracted wire of a long net. The last repair stage closes such
nets on the extracted wires of the routed layout, with setup and hold margins of 0.05 ns, so that no larger margin
is needed earlier. The partition's abstract views are written from that stage.

Each stage reruns only when the content of one of its inputs changes, and every tool runs with the same thread
count, so a rerun gives the same database. These make targets drive the flow:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``partition``, ``top``
     - one level through GDS, the partition with its abstract views
   * - ``all``
     - both levels, the floorplan checks and the pictures
   * - ``ci``
     - the landing checks, among them the partition's flow through global placement with its checks and the
       equivalence proof of that netlist
   * - ``signoff``
     - both levels, the whole sign-off of each and the project's own checks, then the kit update ECO with its
       own sign-off and checks
   * - ``eco``
     - the kit update ECO of both levels
   * - ``handoff``, ``handoff-eco``
     - the hand-off views of the signed-off layouts, and of the ECO layouts
   * - ``detours``
     - the routed nets that go round a macro, on the final layout of each level

Hand-off views
--------------

``make handoff`` writes the views of both signed-off levels into ``build/handoff/signoff/<level>/``: the GDS,
the LEF, the partition's Liberty of each corner, the routed netlist with and without its physical cells, the SPEF
of the slow, typical and fast corners, and the SDC of each mode with every number resolved. The SPEF repeats
sign-off's extraction, and each written SDC is read back alone and must give the same slacks as the project's
constraints. The top's LEF shows every TopMetal1 strap as a supply pin along its whole length.
``make handoff-eco`` writes the same set from the ECO layouts in ``build/eco/`` into ``build/handoff/eco/``, with
the kit update's Liberty and extraction rules. Both targets take the layouts in ``build/`` as they stand and never
rebuild them, because the views must be those of the layouts that were signed off. Build the levels first. The
integration notes describe each view and its use in the chip.

Kit update ECO
--------------

After first sign-off the kit update bans ``sg13g2_nor3_1``, ``sg13g2_nor4_1``, ``sg13g2_mux4_1`` and the delay
gates (``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``), and raises wire capacitance by 10% on Metal1 to Metal5
and by 5% on TopMetal1. ``make kit-update`` (``kit_update.mk``) derives the updated views from the installed kit
into ``build/kit_update/``:

- the cell Liberty of each corner without the six banned cells,
- the layer RC of the wire estimates, with the capacitance of Metal1 to Metal5 x1.10,
- the extraction rules of each corner, with every wire capacitance x1.10 on Metal1 to Metal5 and x1.05 on
  TopMetal1.

Nothing of the kit is copied into the repository. The checks of these views are recorded in
``runs/kit_update.rst``.

The ECO is the stage ``12_eco`` (``make eco``). It runs the last repair's script, ``flow/eco.tcl``, on the
partition's ``12_repair`` database and on the top's ``11_views`` database, with the updated views in place of the
kit's. In this order, the stage:

- replaces every banned cell, a NOR with its drive-2 version and a delay gate with a buffer, and stops on a banned
  cell that has no replacement (``sg13g2_mux4_1``),
- extracts the layout as sign-off does with the updated rules, and times the slow and fast corners,
- repairs slew, capacitance, fanout, setup and hold on the extracted wires, with margins of 0.05 ns, while every
  standing cell stays where it is and only added and resized cells are legalized,
- lists every added, resized, moved and removed cell in ``12_eco.changes``,
- reroutes only the nets whose pins changed, fills, and writes ``final.def``, ``final.v`` and ``final.gds`` under
  ``build/eco/<level>/``.

The outline, pins, macros, grid and clock tree stay as they were signed off. The partition is closed once, and its
ECO abstract views (``build/eco/hduc_antenna/abstract/``, from ``12_eco`` with the updated rules) serve all four
placements when the top's ECO runs next. The top's stage ``11_views`` (``flow/eco_views.tcl``) reads the top's
signed-off DEF again with the partition's ECO abstract and routes the 639 nets at the partition pins again, with
the cells, placement and grid unchanged. Without that stage the top's first ECO sign-off failed routing, DRC and
LVS at the partitions' north pins, where the partition's ECO buffers had moved its Metal1 obstruction
(``runs/kit_update_eco.rst``). Both levels keep the banned cells out from synthesis on, and hold is
repaired with buffers from the start. The signed-off netlists therefore hold no banned cell
(``runs/kit_update.rst``), and the ECO's work is the timing that the heavier wires cost.

Each level's ECO has its own sign-off configuration, ``signoff/hduc_antenna_eco.toml`` and
``signoff/hduc_top_eco.toml``, which includes the same limits as the first sign-off. Its corners read the updated
Liberty and extraction rules from ``build/kit_update/``. Its ``[frozen]`` table starts from the signed-off layout
(``build/<level>/final.def``) and keeps the logic, pins, pin order, outline, placement and clock tree, and the
TopMetal1 layer, which carries the grid. The top's ECO configuration reads the partition's ECO views and the
partition's ECO sign-off report.

``make signoff`` runs the ECO after the first sign-off and the project's own checks, then the sign-off of each
ECO level, and then the ECO's own checks. The banned-cell check (``scripts/check_banned_cells.tcl``) reads the
ECO netlists that the flow wrote for both levels and the netlists that the ECO sign-off runs exported. It fails on
every instance of a banned cell, and on a netlist that is missing, empty or holds no cell. The scan shift then
runs through every chain of the changed netlists, and flat timing reads the ECO sign-offs' netlists and SPEF with
the kit update's cell Liberty (``runs/kit_update_eco.rst``).


Sizing parameter
================

``ENGINE_MULTS`` (M) is the number of engine multipliers and the number of chains per antenna. The specification
accepts 3 to 6 and plans 4. Only M = 4 is built, and the RTL stops at elaboration for any other value, for these
reasons:

* At M = 3 an antenna has three chains, which are two carriers and one transition chain, so one of the three
  carriers is lost. A turn also forms four products (two pairs for I and two for Q), which no longer fit three
  multipliers.
* At M = 5 and 6 the two state RAMs still deliver one word each per cycle, which holds at most four pre-added
  products. The extra multipliers would have nothing to multiply, and the extra chains would need more RAM
  bandwidth than the two macros give.

Synthesis at M = 4 gives about 31,000 cells against the planned 17,000, so this document carries the
synthesized size (see the section Partition size). The design is neither padded nor cut.


Measured figures
================

The figures below come from the release 1.0.2 build, a clean checkout of commit ``5072221`` (``runs/release_1_0_2.rst``),
except those marked as from the release 1.0.1 layout, which were not read again.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Target
     - Measured
   * - worst setup slack after routing, partition and top, slow corner, both modes
     - 0 or more
     - +0.876 ns and +0.742 ns
   * - worst hold slack after routing, slow and fast corners
     - 0 or more
     - +0.086 ns and +0.112 ns (fast corner)
   * - hold slack at the SRAM inputs, slow corner
     - 0 or more
     - +0.275 ns (the partition's worst hold path at the slow corner, release 1.0.1 layout)
   * - hold buffers in a partition, clock tree stage
     - well under 1,200
     - 183
   * - SRAM clock arrival against the registers' mean, slow corner
     - earlier
     - 0.48 to 1.05 ns against a mean of 1.78 ns (release 1.0.1 layout)
   * - oscillator broadcast, broadcast register to partition input, after the kit update
     - one period
     - +0.935 ns of setup slack against the partition's port budget (+1.288 ns before the update), release
       1.0.1 layout
   * - static IR drop, partition and top
     - 1.1% and 0.8%
     - 0.093% and 0.085%
   * - routed cells, whole block
     -
     - 130,034 (the top run's all_levels_cells figure)

The oscillator broadcast figures are the flow's, read with sign-off's extraction on the repaired database of the
top and at the start of its first ECO (``runs/top_closure.rst``). The top's ECO was then rebuilt with the nets at
the partition pins routed again (``runs/kit_update_eco.rst``), and the broadcast slack was not read again on it.


RTL freeze
==========

Both levels were frozen at commit ``5b396f5``, after their first whole sign-off runs. The partition's RTL
(``rtl/antenna/`` and the wrappers in ``rtl/common/``) changed first in commit ``ce569e3``. A sample that
reached its chain's FIFO in the cycle of the pop that missed it was kept for the next input, and the sample after
it was discarded, where the interface has the arriving sample discarded. The ingress run failed on it
(``runs/ingress_late_sample.rst``). The top's RTL changed first in commit ``8e2d766``, in the ring node. After a ring reset the node now takes a header only once
it has sampled an invalid cycle, because under the previous rule a reset that ended inside back-to-back packets let
A and D words execute as writes and retune a live carrier (finding F1 of the design review, shown by the ring_cut
run). The top was rebuilt from that RTL and signed off in the clean-checkout run of commit ``e1017a8``
(``runs/signoff_clean_checkout.rst``), and again before and after the kit-update ECO in the clean-checkout run of
commit ``2fb857b`` (``runs/signoff_clean_checkout_2fb857b.rst``, ``runs/kit_update_eco.rst``). Release 1.0 is the
ECO build of ``2fb857b`` (``runs/release_1_0.rst``) and release 1.0.1 that of ``21ad907``
(``runs/release_1_0_1.rst``), with the same layouts. Both levels were built again from the RTL of ``ce569e3`` for
release 1.0.2 (``runs/release_1_0_2.rst``). Release 1.1 put clock gates into both levels
(``runs/gating_build_1_1.rst``). Release 1.3 changed both levels at commit ``a420cd6`` for three faults against
the interface specification, each shown by a bench run that fails on the RTL before it (``runs/release_1_3.rst``). Release
1.4 changed the top's write FIFO at commit ``11dcbfe``, so that the done pointer stays within two entries of the
read pointer, shown by the ``reset_stream`` run (``runs/release_1_4.rst``).

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit
message. Coverage is part of every landing check from the freeze on.
