==============================
Horsetail-DUC interface
==============================

Horsetail-DUC has two levels that you can verify at their ports. The top level ``hduc_top`` connects to the
sample router on its north edge, to the register ring on its west and east edges and to the clock, reset and test
pins. Each antenna partition ``hduc_antenna`` connects only to the top. The arithmetic and the time base that
the ports carry are given in the design specification.

All cycle counts are in ``core_clk`` cycles unless a ``ring_clk`` cycle is named. A period is 9 core cycles.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 10 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - ``ing<a>_data`` (a = 0 to 3)
     - in
     - 32
     - core
     - north
     - input sample, I in [31:16], Q in [15:0]
   * - ``ing<a>_valid``
     - in
     - 1
     - core
     - north
     - a sample is offered in this cycle
   * - ``ing<a>_ready``
     - out
     - 1
     - core
     - north
     - the antenna accepts a sample in this cycle
   * - ``ing<a>_slot``
     - in
     - 3
     - core
     - north
     - stream tag of the sample
   * - ``ing<a>_symbol``
     - in
     - 1
     - core
     - north
     - the sample is the first of a symbol
   * - ``egr<a>_data``
     - out
     - 32
     - core
     - north
     - composite sample, I in [31:16], Q in [15:0]
   * - ``egr<a>_valid``
     - out
     - 1
     - core
     - north
     - one pulse per period
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - ring
     - west
     - register ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - ring
     - east
     - register ring output
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - north
     - core clock (7.233 ns) and asynchronous active-low reset, at the middle of the edge
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - west
     - ring clock (20 ns, asynchronous to ``core_clk``) and asynchronous active-low reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - west
     - 0 and 0 in ``func`` mode, 1 and 1 in ``shift`` mode
   * - ``scan_in``
     - in
     - 20
     - both
     - west
     - scan chain inputs, bit 19 on ``ring_clk``, the others on ``core_clk``
   * - ``scan_out``
     - out
     - 20
     - both
     - east
     - scan chain outputs, same assignment

Every ingress, egress and ring port has a flop at the pin. The ingress pins sit in the west half of the north edge
and the egress pins in the east half, interleaved by antenna bit by bit (``ing0_data[0]``, ``ing1_data[0]``,
``ing2_data[0]``, ``ing3_data[0]``, ``ing0_data[1]``, ...).

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input delay
     - Output delay
     - Mode
   * - ``ing<a>_*`` inputs
     - 3.3 ns
     -
     - ``func``
   * - ``ing<a>_ready``, ``egr<a>_*``, ``scan_out`` in ``func``
     -
     - 3.6 ns
     - ``func``
   * - ``ring_in_*``, ``ring_out_*``
     - 8.0 ns
     - 8.0 ns
     - ``func``, on ``ring_clk``
   * - every port
     - 10 ns
     - 10 ns
     - ``shift``, both clocks at 50 ns

Inputs are driven by ``sg13g2_buf_4`` and outputs loaded with 15 fF.


Core time base at the pins
==========================

Pin-level cycles are counted as rising edges of ``core_clk`` after ``core_rst_n`` rises at the pin. Edge 1 is the
first rising edge after the rise, and the cycle that ends with edge e is called cycle e. The reset synchronizer
releases the core after edge 2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - period p at the partition's pins (``seq_period`` = 1 in its first cycle)
     - cycles 20 + 9p to 28 + 9p
   * - period p at the top's ingress pins
     - cycles 18 + 9p to 26 + 9p
   * - oscillator value of slot s (s = 0 to 7) for period p at the partition's pins
     - cycle 11 + 9p + s
   * - ``seq_start`` and ``seq_stop`` for period p at the partition's pins
     - with ``seq_period`` of period p

The top's ingress period runs two cycles ahead of the partition's, because a sample at the pins in cycle e is in
the partition's input register after edge e + 2. A sample that crosses the ingress pins in period p therefore
reaches the partition in period p. The rules of the section Ingress count periods at the ingress pins. Slot s of
the oscillator carries the cosine (s even) or the sine (s odd) of chain s/2, and the ninth cycle of every period
has ``osc_valid`` = 0.


Ingress
=======

A transfer happens in every ``core_clk`` cycle in which ``ing<a>_valid`` and ``ing<a>_ready`` are both 1 at the
pins. The router may hold valid high while ready is 0, and the block then takes nothing. ``ing<a>_data``, ``ing<a>_slot`` and
``ing<a>_symbol`` are sampled with the transfer. The router sends every carrier's samples in order and marks the
first sample of each symbol with ``ing<a>_symbol`` = 1.

Ready and data each pass three registers between the pins and the chain FIFOs. Inside the partition, ready is 0
whenever a running chain's FIFO has fewer than 7 free entries of its 16, during reset, and in the first two
cycles after reset. Up to six accepted samples can still be on their way when ready falls inside the partition,
and the 7 free entries take them. A router that keeps to the lead below never sees ready at 0 outside reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pin-level relation
     - Cycles
   * - ingress pin to the chain FIFO
     - 3 registers
   * - FIFO free count to ``ing<a>_ready`` at the pin
     - 3 registers
   * - accepted samples of one tag not yet counted when ready falls
     - at most 6

Router lead
-----------

For a chain started at map period A with ratio r (2, 4 or 8), input sample i of its stream:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - Period
   * - earliest start of the transfer
     - max(A, A + 4 + r (i - 9)) + 1
   * - latest arrival at the pins
     - by the start of period A + 2 + r i, two periods before the chain consumes it in period A + 4 + r i

The lead is thus 9 samples per slot. A new chain's first samples can be sent from the period after its map period
A. In a handover the scheduler starts the new chain C_t periods before the boundary (67, 113 or 205 periods for
types 0, 1 and 2), and the router sends 16 warm-up samples, then symbol S of that carrier from input index 16 on.

Samples that are not used
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - tag mapped to no running chain
     - dropped and counted in PART_STATUS.drop_count (saturating at 255)
   * - FIFO empty when the chain consumes input i (underrun)
     - the chain uses 0 for that input, sets PART_STATUS.underrun[c] and discards the next arriving sample of its
       tag, once for each missed sample, so the stream keeps its sample count. Up to 65,535 discards can be
       pending, which covers 8.5 ms of router outage for a type 0 chain. Missed samples beyond that are not
       discarded.
   * - symbol flag at another position than the sample count predicts
     - the sample is used, and the scheduler's symbol check flags the antenna (SCHED_STATUS.symbol_error)
   * - samples left in the FIFO at ``seq_stop``
     - flushed, and pending discards are cleared
   * - valid while ready is 0 at the pins
     - no transfer. The sample is not accepted, and the router sends it again once ready is 1.
   * - a pop and an arriving sample of the same tag in one cycle, while a discard is pending
     - the arriving sample is the one discarded
   * - a sample that arrives in the cycle of a pop that finds its chain's FIFO empty, with no discard pending
     - the arriving sample is the missed one and is discarded, so the next input takes the next sample
   * - two running chains with the same tag
     - the chain with the lower index takes every sample of that tag. Those samples do not use up the other
       chain's pending discards, which stay pending until it receives samples of that tag.


Egress
======

``egr<a>_valid`` pulses once per period, every 9 cycles, and ``egr<a>_data`` carries that period's composite
sample while valid is 1. The sample of period n is at the pins in cycle 37 + 9n, so the first egress valid after
the core reset ends is in cycle 37 and carries period 0's sample. With no chain running the samples are zeros.
There is no back-pressure on egress.


Register ring
=============

The ring carries 16-bit words with a valid bit on ``ring_clk``. The node forwards every word from ``ring_in`` to
``ring_out`` with a latency of exactly 4 ``ring_clk`` cycles, and changes only packets addressed to it.

Packet format
-------------

A packet is three words in consecutive valid cycles. A packet starts with the first valid word after an invalid
cycle or after a complete packet, so packets can follow each other back to back. If valid drops in the middle of
a packet, the packet is aborted. It is forwarded unchanged and not executed.

After a ring reset the node takes no header until it has sampled an invalid cycle at ``ring_in``, counting from
the first forwarded cycle (section Ring reset alone). The first word after the release can lie anywhere in a
packet, and an A or D word can decode as a header, so until that invalid cycle the node forwards every word
unchanged and executes nothing. The rest of a packet that the reset cut, and every packet that follows it back to
back, pass with done and error at 0, and no RING_STATUS bit is set for them. You need not keep the ring idle
across a ring reset for safety. Send at least one invalid cycle after the release before your first packet, and
send again every packet to this node that came back with neither done nor error.

The node decides on a packet when its header word leaves for the output flop, so the header already carries done
or error. A write is executed in that cycle. A read takes the register value in that cycle, and the value
replaces the D word as it passes two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Word
     - Bits
     - Meaning
   * - H
     - [15:12]
     - node id. This block is 4'h1.
   * -
     - [11:10]
     - op: 01 write, 10 read. Other values are passed unchanged and not executed.
   * -
     - [9:2]
     - free, passed unchanged
   * -
     - [1]
     - done. The host sends 0, and the node sets it for an executed request.
   * -
     - [0]
     - error. The host sends 0, and the node sets it for a refused request.
   * - A
     - [15:0]
     - register address
   * - D
     - [15:0]
     - write data, or for a read the read value that the node puts in (0 on error)

In every packet addressed to this node with op 01 or 10, the node sets exactly one of done and error.

Ordering rules
--------------

* The node executes packets in the order they arrive.
* A write to a read-write register updates the ring-domain image when the node executes it. A read in the next
  packet returns the new value, even before the core has taken the write.
* Writes to core registers reach the core through the write FIFO in the order the node executed them, and the
  core applies them in that order. A write is posted: done means that the node accepted it, not that the core has
  applied it.
* Status that the core changes itself (SCHED_STATUS, SYMBOL_NOW, CHAIN_RUN and each PART_STATUS) reaches the
  image by a snapshot handshake that repeats continuously. A read returns the latest snapshot, which is at most
  about 1 us old. After an event, wait 2 us before you read the status that it changes.
* A w1c write to SCHED_STATUS or PART_STATUS clears the bits in the image at once and in the core when the core
  executes it. Snapshot words taken before the core executed the clear are ignored for that register, so a read
  never shows a cleared bit again unless the core has set it since.

Status snapshot
---------------

The core sends one register word per request and acknowledge handshake, about one word every 100 to 120 ns. The
first pass after either reset carries every readable register, and its last word marks the snapshot valid
(RING_STATUS[2]). A full pass takes about 3 us, and core accesses are refused until it ends. Later passes carry
only the status that the core changes itself and take about 0.8 us each.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Index
     - Register
     - Pass
   * - 0 to 7
     - FREQ_LO[0], FREQ_HI[0] to FREQ_LO[3], FREQ_HI[3]
     - first only
   * - 8 to 11
     - GAIN[0] to GAIN[3]
     - first only
   * - 12 to 16
     - SYM_LEN, SYM_LONG_LEN, SYM_LONG_EVERY, HO_CHAINS, HO_SYMBOL
     - first only
   * - 17 to 19
     - SCHED_STATUS, SYMBOL_NOW, CHAIN_RUN
     - every pass
   * - 20 to 23
     - CHAIN_CFG[0] to CHAIN_CFG[3]
     - first only
   * - 24 to 27
     - PART_STATUS of antennas 0 to 3
     - every pass

The core reads each partition's PART_STATUS on the configuration bus in the cycles that carry no broadcast write,
one partition after another.

Maximum write rate
------------------

The ring's own rate is one packet per 3 ``ring_clk`` cycles (60 ns). Every register takes writes at that rate, with
two exceptions. The partition coefficients (COEF) take at most one write per 120 ns sustained (every second packet
slot) and bursts of 4 back to back. The table takes entries at the ring's rate while chain 3's fade is 0, because
slots 6 to 8 of every period, at least, can then take a write (section Table writes). While chain 3's fade is not 0
only slot 8 can, and the table takes one entry per period (65.1 ns). Entries written as low and high halves in turn
(120 ns an entry) still never back up, but high halves alone, back to back every 60 ns, back up by one entry every
13 writes. The write FIFO is then full after about 100 of them, and from there on about one write in 13 finds it
full and is refused. A coefficient write that finds a partition's 4-entry buffer full is dropped in that partition
and sets its PART_STATUS[5]. A table entry takes two packets (low half, then high half), so a full 256-entry table
load takes 512 packets, 30.7 us at the full ring rate.

Error marking
-------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Case
     - Mark
     - D on a read
     - Sticky bit
   * - write executed
     - done
     -
     -
   * - read executed
     - done
     - register value
     -
   * - unmapped address, or a read of a write-only table or coefficient address
     - error
     - 0
     -
   * - write to a read-only register (SYMBOL_NOW, CHAIN_RUN, NODE_ID), to 0x1400 to 0x1FFF, or to a partition
       address other than CHAIN_CFG, PART_STATUS and COEF
     - error
     -
     -
   * - access that would be executed outside reset, to a core register, while the core is in reset or before
       the first snapshot after either reset
     - error
     - 0
     - RING_STATUS[0]
   * - write while the write FIFO is full
     - error
     -
     - RING_STATUS[1]
   * - op other than 01 and 10, or another node id
     - unchanged
     - unchanged
     -
   * - aborted packet
     - unchanged
     - unchanged
     -
   * - packet whose header comes before the first invalid cycle after a ring reset
     - unchanged
     - unchanged
     -


Top registers
=============

Addresses are 16 bits. Core registers live in ``core_clk`` and are written through the write FIFO. Ring
registers live in ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000 + 2c
     - FREQ_LO[c]
     - rw
     - 0
     - low half of chain c's frequency word, held until FREQ_HI[c] is written
   * - 0x0001 + 2c
     - FREQ_HI[c]
     - rw
     - 0
     - high half. The write commits both halves to the phase accumulator's increment.
   * - 0x0008 + c
     - GAIN[c]
     - rw
     - 0x8000
     - chain gain, 16-bit unsigned, 0x8000 = 1.0
   * - 0x0010
     - SYM_LEN
     - rw
     - 1096
     - short symbol length in periods, at least 300 and a multiple of r of every chain type in use (8 with a
       type 2 chain)
   * - 0x0011
     - SYM_LONG_LEN
     - rw
     - 1104
     - long symbol length in periods, a multiple of r as for SYM_LEN
   * - 0x0012
     - SYM_LONG_EVERY
     - rw
     - 7
     - symbol S is long when S mod SYM_LONG_EVERY = 0
   * - 0x0014
     - HO_CHAINS
     - rw
     - 0
     - [7] new_valid, [5:4] new chain, [3] old_valid, [1:0] old chain. Other bits read as 0.
   * - 0x0015
     - HO_SYMBOL
     - rw
     - 0
     - symbol S at which the new chain takes over
   * - 0x0016
     - HO_CTRL
     - w
     -
     - [0] arm, [1] cancel. Commands, read as 0.
   * - 0x0017
     - SCHED_STATUS
     - r, w1c
     - 0
     - [0] armed, [1] in progress, [2] refused (sticky), [3] cancel_late (sticky), [4] done (sticky),
       [11:8] symbol_error per antenna (sticky). Write 1 clears a sticky bit.
   * - 0x0018
     - SYMBOL_NOW
     - r
     - 0
     - symbol counter
   * - 0x0019
     - CHAIN_RUN
     - r
     - 0
     - [3:0] running chains
   * - 0x0200 + 2i
     - TABLE_LO[i]
     - w
     -
     - low half of table entry i, to the holding register
   * - 0x0201 + 2i
     - TABLE_HI[i]
     - w
     -
     - high half. The write posts entry i with the low half last written to any TABLE_LO address, and the entry
       is written in the next slot free for it (section Table writes).
   * - 0x0F00
     - RING_STATUS
     - r, w1c
     - 0
     - ring domain. [0] refused (sticky), [1] write FIFO overflow (sticky), [2] snapshot valid (read only).
   * - 0x0F01
     - NODE_ID
     - r
     - 0x4443
     - constant
   * - 0x1000 + cfg
     - partition configuration
     - w
     -
     - written to all four partitions at partition address cfg (10 bits)
   * - 0x1000 + 0x400 a + cfg
     - partition readback
     - r
     -
     - CHAIN_CFG (image of the broadcast writes) or PART_STATUS of antenna a (snapshot). Other partition
       addresses give an error.

FREQ_LO and TABLE_LO are held apart, so a low half that is never followed by its high half changes nothing. The
frequency word applies to the phase accumulator from the period after the core applies the FREQ_HI write. A write
to a symbol register while the time base runs takes effect at the next symbol boundary, where the scheduler
latches all three. SYM_LONG_EVERY = 1 makes every symbol long, and SYM_LONG_EVERY = 0 makes only symbol 0 long.

Table writes
------------

The table should be loaded before any chain runs. A table write while chains run is allowed and changes their
output. A chain is audible while its fade is not 0. Once the core has applied a high half, the entry is written in
the first later cycle whose slot is 2h + 2 or above, where h is the highest audible chain of that period. That is
slot 8 alone while chain 3 is audible, and any slot while no chain is audible. The write takes the place of the
slot's lookup, which belongs to a chain whose fade is 0 and whose value is 0 anyway. Every audible chain's values
of one period therefore come from the same table, and audible chains use the new entry from the next period on.

A low half is taken into the holding register at once, even while the entry before it still waits. A high half
waits until that entry has been written, and every write behind it in the write FIFO waits with it.

Handover commands
-----------------

Write CHAIN_CFG of the new chain, HO_CHAINS and HO_SYMBOL first, then HO_CTRL.arm. The scheduler collects
commands during a period and acts on them at its end, so a command written in period n acts on period n + 1. It
reads HO_CHAINS and HO_SYMBOL when it acts on the arm, so a write to them that the core applies in the period of
the arm counts for that arm. It starts the new chain when the time base is in symbol S-1 at position
L(S-1) - C_t, with C_t taken from the new chain's type in CHAIN_CFG at that moment. An arm accepted at the end of
a period takes part in that period's decisions, so an arm accepted at the end of period A - 1 still starts the
new chain in period A = B(S) - C_t (and a remove still enters its ramp at B(S)). A cancel taken at the end of
period A - 1 is applied first, so it removes the arm and the new chain does not start. The arm reaches the
scheduler 3 ``ring_clk`` cycles and about 6 core cycles (about 110 ns) after the ``ring_clk`` edge that samples
the HO_CTRL header at ``ring_in``, and period A - 1 ends 18 cycles before period A starts at the partition's
pins. The HO_CTRL header must therefore be sampled at ``ring_in`` at least 240 ns before period A starts at the
partition's pins. An arm that is later waits until the symbol counter comes round to S-1 again, 65,536 symbols
later, and refuses every other arm until you cancel it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command and state
     - Outcome
   * - arm, nothing armed or in progress, new chain not running, old chain running
     - armed (SCHED_STATUS[0]) until the start. The new chain starts in period B(S) - C_t, and in progress
       (SCHED_STATUS[1]) holds from then through the decision at the end of period B(S) + 63. The next arm is
       taken from the end of period B(S) + 64. The ramp runs from B(S) to B(S) + 63, the old chain is released
       in B(S) + 64, and done (SCHED_STATUS[4]) is set in that period.
   * - arm while a handover is armed or in progress, or a second arm in the same period
     - refused, SCHED_STATUS.refused set. The first handover goes on.
   * - arm with neither chain valid, with new and old the same chain, with a new chain that is already running,
       or with an old chain that is not running
     - refused, SCHED_STATUS.refused set
   * - cancel before the new chain has started
     - the armed handover is removed, armed clears, and no chain starts
   * - cancel while nothing is armed or in progress
     - ignored, no status bit set
   * - arm and cancel in one write
     - the cancel is applied first, so the write replaces an armed handover with the new one
   * - cancel after the new chain has started
     - ignored, SCHED_STATUS.cancel_late set. The handover runs to its end.
   * - add (new_valid = 1, old_valid = 0)
     - the new chain starts as above with its phase at 0 at B(S)
   * - remove (new_valid = 0, old_valid = 1)
     - the old chain ramps down from B(S) and is released at B(S) + 64. In progress holds from B(S).

Symbol check
------------

``stat_symbol[c]`` of each partition pulses in the period in which chain c's mixed output is the first sample of
a symbol. The scheduler compares every antenna with its own time base. A flag in a period that is not a boundary
B(S), or a running chain without a flag at a boundary from B(S) of its start on, sets
SCHED_STATUS.symbol_error[a] for that antenna. A flag on a warm-up sample also sets it, so the router must not
flag the warm-up samples of a new chain.


Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, and the active-low reset from the top's synchronizer (already synchronized)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``ing_data``, ``ing_valid``, ``ing_slot``, ``ing_symbol``
     - in
     - 32, 1, 3, 1
     - one transfer per cycle in which ``ing_valid`` is 1
   * - ``ing_ready``
     - out
     - 1
     - FIFO space, by the ready rule of the section Ingress
   * - ``egr_data``, ``egr_valid``
     - out
     - 32, 1
     - one sample per period
   * - ``osc_value``
     - in
     - 18
     - oscillator value, signed
   * - ``osc_chain``, ``osc_sin``, ``osc_valid``
     - in
     - 2, 1, 1
     - which value. During period n - 1 the 8 values for period n arrive.
   * - ``seq_period``
     - in
     - 1
     - pulse in the first cycle of every period
   * - ``seq_start``, ``seq_stop``
     - in
     - 4, 4
     - per chain, pulses together with ``seq_period``: start (map) and release
   * - ``cfg_write``, ``cfg_read``
     - in
     - 1, 1
     - one-cycle strobes. Writes are broadcast, a read goes to one partition.
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 16
     - configuration address and write data
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 16, 1
     - read data, a fixed number of cycles after ``cfg_read``
   * - ``coef_busy``
     - out
     - 1
     - 1 while an accepted coefficient write has not yet been written into the coefficient RAM
   * - ``stat_symbol``
     - out
     - 4
     - per chain, pulse: its mixed output of this period starts a symbol
   * - ``stat_underrun``, ``stat_saturate``
     - out
     - 1, 1
     - pulses: an underrun or a saturation happened. The top does not use them, because PART_STATUS carries the
       same events.

Every partition input is registered at the boundary and every output comes from a flop. The top registers both
sides as well, and aligns ``seq_period``, the oscillator values and ``seq_start`` so that they arrive as
described at the partition's pins. The ingress pipeline between the top's pins and the FIFO is the top's pin
flop, the top's pipeline stage and the partition's input register.

Partition timing
----------------

Cycle C is the cycle in which ``seq_period`` of period n is 1 at the partition's pins. Inside the partition the
period starts at C + 1, and its slot 0 is cycle C + 2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Pin cycle
   * - tag of a chain started in period A mapped
     - C + 2 of period A
   * - input i of that chain popped from its FIFO
     - C + 2 to C + 5 of period A + 4 + r i
   * - oscillator values used for period n
     - those that arrive in cycles C to C + 8 of period n - 1
   * - ``egr_valid`` of period n, with ``stat_symbol`` and ``stat_saturate`` of that period
     - C + 15 of period n, which is cycle 6 of period n + 1
   * - ``stat_underrun``
     - 2 cycles after the pop that found the FIFO empty
   * - ``cfg_rvalid`` and ``cfg_rdata``
     - 2 cycles after ``cfg_read``
   * - a sample at ``ing_data`` written into its FIFO
     - end of the cycle after the input register takes it
   * - ``ing_ready`` after the reset ends
     - 0 in the first two cycles, then by the ready rule

Partition registers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - cfg_addr
     - Name
     - Access
     - Function
   * - 0x000 + c
     - CHAIN_CFG[c]
     - rw
     - [8] bank, [5:4] type, [2:0] tag, other bits 0. Reset 0. A write while chain c runs takes effect at its
       next start. The core holds a write to chain c in the last cycle of every period and from the decision
       that starts chain c until the partitions have taken that start (19 core cycles), so one start never mixes
       two configurations.
   * - 0x010
     - PART_STATUS
     - r, w
     - [3:0] underrun per chain (sticky), [4] saturate (sticky), [5] coefficient write buffer overflow (sticky),
       [15:8] drop count (saturating at 255). A write clears the sticky bits whose data bits are 1 and always
       clears the count.
   * - 0x200 + 0x100 bank + 0x40 chain + 0x8 stage + index
     - COEF
     - w
     - coefficient c_index of that stage. Stage 0 (K = 6) has index 0 to 5, stages 1 and 2 (K = 2) index 0 and
       1. A write to another stage or index is dropped without a status bit. Reads return 0.

A chain uses the coefficients of its bank and its own chain index. Load them before you start the chain,
because neither reset clears the coefficient RAM, and a chain started without them follows the RAM's power-up
contents. Coefficient writes pass a 4-entry buffer that
drains into free coefficient RAM cycles. The buffer absorbs one write every 16 core cycles sustained and a burst
of 4 back to back. A write that finds it full is dropped and sets PART_STATUS[5].

A running chain reads its coefficients from the RAM in every period, so a write to its bank changes its output
while it runs. Let W be the cycle in which the broadcast write is at the partition's pins, and p the period at
those pins that contains W. The write enters the buffer at the end of cycle W + 1. It is written into the RAM in
the first cycle from W + 2 on in which no engine turn reads the RAM, after the writes already in the buffer, and
every engine turn after that cycle uses the new value. Index 1 to 4 of stage 0 sit in two RAM words and take two
such cycles. With the buffer empty and no other chain running the RAM write ends by cycle W + 4, and the broadcast
write reaches the pins about 3 ``ring_clk`` cycles and 6 core cycles (14 or 15 cycles at the nominal clocks)
after the ``ring_clk`` edge that samples the header at ``ring_in``. The chain's egress samples then change over as
follows, each figure taken at the worst position of W in period p.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Coefficient
     - Old value alone
     - New value alone
   * - stage 0 of type 0
     - up to period p + 2
     - from period p + 6
   * - stage 1 of type 1, stage 2 of type 2
     - up to period p + 1
     - from period p + 5
   * - stage 0 of type 1
     - up to period p + 6
     - from period p + 16
   * - stage 1 of type 2
     - up to period p + 4
     - from period p + 17
   * - stage 0 of type 2
     - up to period p + 8
     - from period p + 31

The samples between mix both values. Engine turns of other chains can hold the RAM write back by up to one period
for each RAM word, and writes waiting in the buffer by the cycles they take, and the change-over moves later by
the same time. The write changes nothing else. The other chains, the other bank, the chain's filter state and its
sample count stay as they are. You should therefore not write the bank of a chain while it is audible. Write it
while the chain is in its warm-up, at least the periods above before its boundary, or load the other bank and
switch banks at the chain's next start.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is synchronized in its own domain (two
flops, asserted at once) and into the other domain. The partitions get the synchronized core reset. Each reset
can be asserted alone, and both can be asserted together in any order.

The minimum length of each reset, alone or together with the other, is 16 ``ring_clk`` cycles (320 ns). Both
clocks must run during the reset. The design specification derives this length.

Every write whose packet came back with done is either executed exactly once or reported in RING_STATUS[0],
whichever reset comes and in whatever cycle.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or crossing
     - Behaviour
   * - ``ing<a>_ready``
     - 0 during the reset and in the cycle after it. It rises within 8 cycles after the release (in cycle 7
       with the current partition).
   * - ``ing<a>_*`` inputs
     - ignored. No transfer is accepted while ready is 0.
   * - ``egr<a>_valid``, ``egr<a>_data``
     - valid 0 during the reset. The first valid after the release carries period 0's sample.
   * - core registers and partitions
     - return to their reset values. Chains stop, FIFOs empty, the time base restarts at period 0 after the
       release, and an armed handover is removed.
   * - SRAM contents (coefficients and oscillator table)
     - not cleared. The host reloads them if they may have changed.
   * - ``ring_in_*``, ``ring_out_*``
     - forwarding goes on. Packets to ring registers are executed. Core reads and writes are refused with
       error and RING_STATUS[0] set, from the ring domain's sight of the reset until the first snapshot after
       the release.
   * - write FIFO
     - the core end is cleared at once. Two to three ``ring_clk`` cycles later the ring end sees the
       synchronized core reset, blocks, and is cleared one cycle after that. A write counts as in the FIFO until
       the core has executed it, and a table or coefficient write until it is in its SRAM. Writes still in the
       FIFO are lost, and RING_STATUS[0] is set for them.
   * - snapshot handshake
     - both ends cleared. After the release the core starts within 2 cycles and sends a full pass.
   * - ring-domain registers and image
     - RING_STATUS and NODE_ID keep working. Snapshot valid (RING_STATUS[2]) clears, and the image of core
       registers is reloaded by the first pass.

Ring reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or crossing
     - Behaviour
   * - ``ring_out_valid``
     - 0 during the reset. Input words are lost. Counting the ``ring_clk`` cycle in which ``ring_rst_n`` rises
       as the first, the first word forwarded is the one at ``ring_in`` in the third cycle. Release
       ``ring_rst_n`` away from a rising edge of ``ring_clk``, because a release on the edge may or may not count
       that edge.
   * - packets at the release
     - words in the first and second cycle are lost with the reset. From the third cycle on every word is
       forwarded, and the node executes only packets whose header follows the first invalid cycle sampled from
       then on (section Packet format). A packet that starts in the third cycle is therefore forwarded unexecuted.
   * - ring node, image and ring registers
     - reset. RING_STATUS clears.
   * - write FIFO
     - the ring end is cleared at once. Two to three cycles later the core end sees the synchronized ring reset
       and stops taking entries, and from the next cycle its pointers are cleared for as long as the reset is
       seen. No stale or half-written entry is executed. A write that the core has taken from the FIFO is
       executed, and writes that it has not yet taken are lost. The first pass after the release sets
       RING_STATUS[0] for them. With no write held ahead of it, a reset up to about 1 ``ring_clk`` cycle after
       the write's done header appears at ``ring_out`` still comes before the core has taken it.
   * - snapshot handshake
     - both ends cleared. The core sends a full pass once it sees the ring side out of reset.
   * - core, partitions, ingress and egress
     - unaffected. Chains keep transmitting and core registers keep their values.
   * - register access after the release
     - until the last word of the first pass (about 3 us), reads of core registers return error and writes to
       them are refused, with RING_STATUS[0] set. RING_STATUS and NODE_ID answer from the first packet that
       follows an invalid cycle.

Both resets
-----------

Both levels return to their reset values. After both releases the ring node refuses core accesses until the
first snapshot, as for a core reset alone.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests on one register or resource
     - Outcome
   * - w1c clear and a hardware set of the same status bit in one cycle (SCHED_STATUS, RING_STATUS, PART_STATUS)
     - the set wins and the bit stays 1
   * - PART_STATUS write and a dropped sample in the same cycle
     - the drop count restarts at 1
   * - ring write of HO_CTRL and the scheduler's own update of the handover state
     - the scheduler samples commands once per period, and a command written in a period is acted on in the next
   * - second arm while a handover is armed or in progress
     - refused, SCHED_STATUS.refused set, the first handover goes on
   * - write of HO_CHAINS or HO_SYMBOL while a handover is armed or in progress
     - the scheduler reads both when it acts on the arm at the end of a period. A write that the core applies in
       the period of the arm counts for that arm, and a later one only for the next arm.
   * - two writes to one register in back-to-back packets
     - the core applies them in packet order, and the later value stays
   * - cancel after the new chain has started
     - ignored, SCHED_STATUS.cancel_late set
   * - table write while chains run
     - allowed. It is written after the last lookup of every audible chain in its period, and those chains use it
       from the next period on.
   * - coefficient write to a bank that a running chain uses
     - the chain changes over to the new value within a few periods (section Partition registers), and the
       samples in between mix both values. The host should not do this while the chain is audible.
   * - CHAIN_CFG write while the chain runs
     - takes effect at the chain's next start
   * - symbol register write while the time base runs
     - takes effect at the next symbol boundary
   * - write then read of one read-write register in back-to-back packets
     - the read returns the new value from the image
   * - coefficient writes faster than the buffer drains
     - the write that finds the buffer full is dropped and PART_STATUS[5] is set
   * - ``seq_stop`` in period R and a new start of the same chain
     - allowed from period R + 1
