Anglesite-AGE interface
=======================

Anglesite-AGE is the ring all-gather and INT8 matrix engine of one NPU core.
Eight cores sit on a bidirectional ring. In every block each core injects its
own activation shard, receives the seven others, forwards each on, and
multiplies all eight by its weight slice into a 16 by 16 block of INT32
results. This document gives everything that is seen at the ports and
registers of ``age_top`` and ``age_tile``. The implementation plan gives the
floorplan and clocking.

Terms and sizes
---------------

.. list-table::
   :header-rows: 1

   * - term
     - meaning
   * - flit
     - one feature of a shard: 16 tokens of signed INT8, 128 bits; token ``t``
       is bits ``[8t+7:8t]``
   * - shard
     - 256 flits, feature 0 first; one core's activations for one block
       (4 KiB)
   * - train
     - one shard on one link, sent as 256 consecutive flits of one round,
       never interleaved with another train
   * - position ``p``
     - the core's place on the ring, 0 to 7, written over the register ring
   * - round ``r``
     - the ring's unit of work; a block is four rounds
   * - source ``s``
     - the position whose shard a train carries
   * - weight row
     - 16 signed INT8 weights, one per output; output ``o`` is bits
       ``[8o+7:8o]``
   * - block
     - 2,048 weight rows and eight shards, giving 16 tokens by 16 outputs of
       INT32
   * - job
     - ``BLOCKS`` consecutive blocks, started over the register ring

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - function
   * - ``clk``
     - clock, up to 1.25 GHz (800 ps); 1.12 GHz (893 ps) for release 1.4
     - compute, ring, shard buffers, feeders, drain, tiles
   * - ``cfg_clk``
     - clock, 200 MHz
     - register ring only; asynchronous to ``clk``
   * - ``rst_n``
     - input, active low
     - compute reset; ring-wide (see below)
   * - ``cfg_rst_n``
     - input, active low
     - register-ring reset

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The synchronizer has three stages: the second gates the valid,
ready and credit outputs, and the third resets the logic. All other flops take a
synchronous reset from the third stage. In this document a domain is *in
reset* from the fall of the pin until the third rising edge of its clock after
the pin rises, and the first cycle after that edge is the first cycle after
release.

While ``clk``'s domain is in reset, ``cw_in_credit``, ``ccw_in_credit``,
``cw_out_valid``, ``ccw_out_valid``, ``inj_ready``, ``wgt_ready`` and
``res_valid`` are low, gated by the synchronizer itself from the fall of the
pin and not only by registers. While ``cfg_clk``'s domain is in reset
``cfg_out_valid`` is low. Input transfers offered while a domain is in reset
are not taken: ``inj_valid``, ``wgt_valid`` and ``res_ready`` are ignored, and
flits and configuration bytes that arrive are dropped. Ready outputs rise no
earlier than the second cycle after release.

Compute reset (``rst_n``)
  Stops the job. Slots, shard buffer halves, skid buffers, accumulators'
  valid state, the drain and the round counters are cleared. The round number
  returns to 0 and ``BLOCKS_DONE`` to 0. Every out-link holds eight credits
  after release. The register-ring registers keep their values. A start
  request that is open in the register ring when the compute reset ends is
  taken after release as a normal start.

Register-ring reset (``cfg_rst_n``)
  Returns ``POSITION``, ``BLOCKS`` and ``ERROR`` bits 0 to 2 to their
  defaults, withdraws
  an open start request, and drops any frame in flight through this core. A
  running job finishes on its own copy of the configuration (the holding
  bank, see `Start handshake`_), and the ring is not disturbed.

The compute reset must be ring-wide, because a credit link cannot survive
one end being reset. The integration notes require that ``rst_n`` of all eight
cores is asserted together and released on one ``clk`` edge. Because the
release passes through each core's synchronizer, two cores can still leave
reset one cycle apart. An out-link therefore sends nothing before the fourth
cycle after its own release, while an in-link accepts flits from the first
cycle after its release.

Top-level ports
---------------

All wide interfaces lie on the south edge, west to east in the order of this
table, and within a group data bits 0 to 127 first, then the valid bit, then
the credit or ready bit. The register ring, clocks, resets and scan are on the
north edge. Every functional input and output is registered at the pin, except
``res_ready`` (see `Result port`_) and the reset gating of the valid, ready
and credit outputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - budget (``func``)
     - function
   * - ``cw_in_data``, ``cw_in_valid``
     - in
     - 128, 1
     - 490 ps
     - clockwise in-link, from position ``p-1``
   * - ``cw_in_credit``
     - out
     - 1
     - 490 ps
     - one credit per high cycle, to position ``p-1``
   * - ``cw_out_data``, ``cw_out_valid``
     - out
     - 128, 1
     - 490 ps
     - clockwise out-link, to position ``p+1``
   * - ``cw_out_credit``
     - in
     - 1
     - 490 ps
     - credits from position ``p+1``
   * - ``ccw_in_data``, ``ccw_in_valid``
     - in
     - 128, 1
     - 490 ps
     - counterclockwise in-link, from position ``p+1``
   * - ``ccw_in_credit``
     - out
     - 1
     - 490 ps
     - credits to position ``p+1``
   * - ``ccw_out_data``, ``ccw_out_valid``
     - out
     - 128, 1
     - 490 ps
     - counterclockwise out-link, to position ``p-1``
   * - ``ccw_out_credit``
     - in
     - 1
     - 490 ps
     - credits from position ``p-1``
   * - ``inj_data``, ``inj_valid``
     - in
     - 128, 1
     - 357 ps
     - local shard from the activation buffer
   * - ``inj_ready``
     - out
     - 1
     - 357 ps
     - registered ready
   * - ``wgt_data``, ``wgt_valid``
     - in
     - 128, 1
     - 357 ps
     - weight rows from the weight buffer
   * - ``wgt_ready``
     - out
     - 1
     - 357 ps
     - registered ready
   * - ``res_data``, ``res_valid``
     - out
     - 128, 1
     - 357 ps
     - result beats to the vector unit
   * - ``res_ready``
     - in
     - 1
     - 357 ps
     - taken straight into the result register's load enable
   * - ``cfg_in_data``, ``cfg_in_valid``
     - in
     - 8, 1
     - 2.5 ns
     - register ring, from the previous core or the host
   * - ``cfg_out_data``, ``cfg_out_valid``
     - out
     - 8, 1
     - 2.5 ns
     - register ring, to the next core or the host
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     -
     - see `Clocks and resets`_
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     -
     - scan chains; ``scan_out`` reads 0 in the RTL

Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. In the
``shift`` mode every port has 2.5 ns on each side. Scan chains 0 to 31 run
through the tiles (tile ``i`` owns chains ``4i`` to ``4i+3``), chains 32 to 38
through the top's ``clk`` registers and chain 39 through its ``cfg_clk``
registers.

Valid/ready ports
~~~~~~~~~~~~~~~~~

On ``inj_`` and ``wgt_`` a transfer takes place at a rising edge where valid
and ready are both high. Ready is a register output and can be high while valid
is low. Valid may be raised or dropped in any cycle. Each port has a skid
buffer of three entries, counting its pin register, so that a registered ready
still accepts one transfer every cycle.

Ring protocol
-------------

Links
~~~~~

A ring link carries one flit in each cycle in which its valid is high. There
is no ready. A sender holds one credit per free slot of the receiver, spends
one for each flit and gets one back for each cycle in which the receiver's
credit output is high. Each in-link has eight slots of 128 bits, and every
out-link holds eight credits after reset.

Each direction keeps one protocol-error flag in the compute domain. It is set
when that direction's in-link writes a flit into its slots in a cycle in which
all eight slots are held and none is freed (a flit sent with no credit), or
when that direction's out-link counts a returned credit while it already holds
eight (a ninth credit). A flit is written into a slot in the cycle after it is
on the pin, and a credit is counted in the cycle after it is on the pin. A
credit counted while eight are held sets the flag, also in a cycle in which a
flit spends one. The flag then stays set until the compute reset, and is read
as ``ERROR`` bit 3 (clockwise) or bit 4 (counterclockwise). The offending flit
or credit is handled as any other: the flit is written over the slot at the
write pointer and the credit is added to the count. Slot contents, credit
counts and every later result are undefined from then until the compute reset.
A flit that arrives with no credit while a slot is freed in the same cycle
leaves the flag clear, and so does a fault that never fills the slots and never
counts a credit while eight are held.

A core's in-link holds three register stages: the pin register, the slot and,
for a flit that is forwarded, the out register. A flit that is forwarded with
its in-link's slots otherwise empty, a credit in hand and nothing to wait for
leaves on the same direction's out-link three cycles after it arrived (it is on
``cw_in_data`` in cycle ``t`` and on ``cw_out_data`` in cycle ``t+3``). The
limit is four cycles. A credit on ``cw_out_credit`` in cycle ``t`` can be spent
by a flit on ``cw_out_data`` in cycle ``t+3``, and likewise counterclockwise. A
slot is freed when its flit is written into the shard buffer and, if forwarded,
loaded into the out register, both in the same cycle. Its credit is sent in the
next cycle, so a forwarded flit's credit appears in the same cycle as the flit
on the out-link. The limit from a freed slot to its credit is three cycles. The
round trip is about seven cycles, so eight slots carry one flit per cycle.

Rounds and hop counts
~~~~~~~~~~~~~~~~~~~~~

A block is four rounds. In round ``r`` the cores at positions ``r mod 4`` and
``r mod 4 + 4`` inject their shards on both out-links at once. These are the
core's *own rounds*: the rounds with ``r mod 4 = p mod 4``. A train travels four
hops clockwise and three counterclockwise, so the trains of one round use
disjoint links: all eight clockwise links and six counterclockwise ones.

Let ``s = r mod 4``, the lower source position of the round, and
``d = (p - s) mod 8``. In round ``r`` the core at position ``p`` receives:

.. list-table::
   :header-rows: 1

   * - ``d``
     - clockwise train: source, hops ``m``
     - counterclockwise train: source, hops ``m``
     - read first
   * - 0 (own round)
     - ``s+4``, 4 (not forwarded)
     - none; the local shard takes its place
     - local shard (counterclockwise half)
   * - 1, 2, 3
     - ``s``, ``d``
     - ``s+4``, ``4-d``
     - clockwise half
   * - 4 (own round)
     - ``s``, 4 (not forwarded)
     - none; the local shard takes its place
     - clockwise half
   * - 5, 6, 7
     - ``s+4``, ``d-4``
     - ``s``, ``8-d``
     - counterclockwise half

Positions are taken modulo 8. The half read first always holds source ``s``.
The hop count follows from ``p`` and ``r`` alone, so the link carries no header. A clockwise train is forwarded when
``m < 4`` and a counterclockwise train when ``m < 3``. In an own round the
core sends its local shard on both out-links, and nothing else goes out in
that round. A counterclockwise out-link with ``d`` equal to 1 or 5 carries
nothing in that round.

Rounds are counted continuously across blocks and jobs from 0 after the
compute reset. A job of ``BLOCKS`` blocks that starts at round ``R`` (always a
multiple of 4) owns rounds ``R`` to ``R + 4 BLOCKS - 1``, and the next job
starts at the round after its last. Round numbers are kept modulo 4096 and
compared by their difference, taken as signed.

Shard buffer halves
~~~~~~~~~~~~~~~~~~~

Each direction has two halves, A and B, each of two ``fakeram_256x64`` SRAMs
side by side (bits 63:0 and 127:64 at one address, the feature number). Round
``r`` uses half ``r mod 2`` in both directions: every arriving train is written
into it, and in an own round the local shard is written into the
counterclockwise half. A half is owned either by its writer or by the array,
never both. It passes to the array when the 256th flit of its round is
written, and back to the writer when the array has read its 256th feature.
The other side may use the half from the next cycle. A
single-port SRAM therefore never sees a read and a write in one cycle.

Both SRAMs of a half share one enable. It is asserted only in a cycle in which
a flit is written into the half, or in which the array reads a feature from
it. A flit is written into a half while the writer owns it and the writer's
round uses it, and a feature is read while the array owns it. In every other
cycle the enable is low, including the cycles in which the owner of the half
has nothing to write or read. The access takes place at the rising edge that
ends the cycle. Between compute resets each SRAM is therefore written at
addresses 0 to 255 in order and then read at addresses 0 to 255 in order,
once for every round that uses its half. From release 1.2 each SRAM's clock
is gated by its enable, so the SRAM sees a clock edge only in these cycles and
while the compute reset is held. Nothing at the ports changes with it.

Order rules
~~~~~~~~~~~

These rules make the order of trains on every link fixed.

1. A core processes a train of round ``k`` only while its own job owns round
   ``k``. Before the first start after a reset, and between jobs, arriving
   flits wait in the slots and hold back their sender by credits.
2. A flit of round ``k`` is written into half ``k mod 2`` only while the
   writer owns that half.
3. A flit that must be forwarded is forwarded in the cycle in which it is
   written. The out-link must hold a credit, and every injection of an own
   round before ``k`` must be complete.
4. A core injects in its own round ``k`` once every train of the rounds before
   ``k`` has been received in both directions, and forwarded where needed, and
   its counterclockwise half ``k mod 2`` is owned by the writer. This includes
   the previous block's and the previous job's last rounds. A flit is injected
   in a cycle in which the inject skid buffer holds a flit and both out-links
   hold a credit. It goes to both out-links and into the counterclockwise half
   in that cycle. The train takes the whole of both links until its 256th flit.
5. Each direction's halves are written in round order. In an own round the
   local shard is the counterclockwise train of that round.

Rule 4 keeps a forwarded train from meeting an injection on a link. Without it
a round-0 injection of block ``n+1`` can overtake a late round-3 train of
block ``n``. A core that is not started forwards nothing and injects nothing,
so the ring starts when the last core starts.

Arrays and stalls
-----------------

The array reads the rounds in order, and within a round the half of the lower
source position first (the column *read first* above). Every core therefore
takes sources in the order 0, 4, 1, 5, 2, 6, 3, 7 within a block. The weight
buffer sends 256 rows for each source in that order, feature 0 first, so a
block is 2,048 rows. The array takes feature ``f`` of a half together with one
weight row in one cycle.

The result for token ``t`` and output ``o`` of a block is the exact INT32 sum
over the block's 2,048 rows ``k`` of ``a_k[t] * w_k[o]``, where ``a_k`` is the
flit read with row ``w_k``. The largest magnitude is ``2^25`` (every input
-128), which needs 27 bits. There is no rounding and no saturation.

The stall register stops the whole array for a cycle. It is asserted when the
weight skid buffer is empty, when the half that the array reads is not yet
owned by it, when the job has no block left, or when the last row of a block
would arrive while the previous block's results are still in the shadow bank.
Its output reaches every tile's enable in the next cycle, with no register
between. With ``res_ready`` held high, a weight row offered in every cycle and
the ring keeping pace, a block takes exactly 2,048 cycles of ``clk`` in steady
state.

Result port
~~~~~~~~~~~

A block's results leave as 64 beats of four INT32, token by token. Beat ``b``
holds token ``b/4`` and outputs ``4q`` to ``4q+3`` with ``q = b mod 4``; output
``4q+j`` is in bits ``[32j+31:32j]``. A beat is transferred at a rising edge
with ``res_valid`` and ``res_ready`` both high. ``res_ready`` drives the load
enable of the result register directly, so one beat can leave in every cycle.
``res_valid`` never drops without a transfer, and ``res_data`` does not change
while ``res_valid`` is high and ``res_ready`` low. With two accumulator banks
(``ACC_BANKS = 2``) the drain overlaps the next block. With one bank the array
stops while its accumulators are read, and a block takes 2,117 cycles in steady
state with ``res_ready`` high, 69 more than with two banks. That is 5 cycles
more than the 64 extra drain cycles per block that the specification gives for
one bank.

Register ring
-------------

Bytes and frames
~~~~~~~~~~~~~~~~

The register ring is a daisy chain through the eight cores at 200 MHz, from
the host into core 0's ``cfg_in`` and from core 7's ``cfg_out`` back to the
host. A byte is transferred in each ``cfg_clk`` cycle in which its valid is
high. A frame is two bytes in consecutive cycles, a header and then its data
byte, and ``cfg_in_valid`` is low for at least one cycle between two frames.
The first cycle after the register-ring domain's release may carry a header.
A core takes a byte as a header unless the byte of the cycle before was a
header. A header with no byte in the next cycle is a lone byte: it changes no
register and is forwarded as a header is, and every later core and the host
drop it in the same way. A lone byte arises only where a register-ring reset
cuts a frame, and the frames behind it are taken as sent.

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:6
     - ``cmd``
     - 0 write, 1 read, 2 read response, 3 reserved
   * - 5:3
     - ``hops``
     - cores still to pass before the frame's target
   * - 2:0
     - ``addr``
     - register address

Cores are addressed by distance along the chain, since the eight copies are
identical and have no address of their own. A core takes a write or read whose
``hops`` is 0. It forwards every other write or read with ``hops`` reduced by
one, and forwards read responses and reserved frames unchanged. A taken write
is removed from the ring. A taken read leaves as a read response with
``hops`` 0, the same ``addr``, and the register's value in the data byte. Each
core delays a forwarded byte by two ``cfg_clk`` cycles (pin register and output
register), and keeps the gaps between bytes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - function
   * - 0
     - ``POSITION``
     - read, write
     - 0
     - bits 2:0: ring position ``p``; bits 7:3 read 0
   * - 1
     - ``BLOCKS``
     - read, write
     - 1
     - blocks in the next job, 1 to 255
   * - 2
     - ``CONTROL``
     - write
     - 0
     - bit 0: start a job; reads 0
   * - 3
     - ``STATUS``
     - read
     -
     - bit 0: busy (a job is running or a start is open); bit 1: start
       request open; bits 7:2 read 0
   * - 4
     - ``BLOCKS_DONE``
     - read
     - 0
     - blocks finished since the compute reset, modulo 256
   * - 5
     - ``ERROR``
     - read; bits 2:0 and 5 write 1 to clear
     - 0
     - bit 0: start refused; bit 1: configuration write refused while busy;
       bit 2: start with ``BLOCKS`` 0; bit 3: clockwise protocol error; bit 4:
       counterclockwise protocol error; bit 5: write to a read-only or
       reserved address; bits 7:6 read 0
   * - 6
     - ``REVISION``
     - read
     - 0x14
     - bits 7:4: major and bits 3:0: minor number of the register
       function (1.4), which the 1.25 GHz grade of release 1.5 keeps
   * - 7
     -
     - reserved
     -
     - reads 0

Reads of address 7 return 0. A write to ``STATUS``, ``BLOCKS_DONE``,
``REVISION`` or address 7 that the core takes (hops 0) changes no register and
sets ``ERROR`` bit 5. Writes with other hop counts pass on and set nothing, as
do frames that arrive while the register-ring domain is in reset. A write
of 0 to ``BLOCKS`` is taken, and a start with ``BLOCKS`` 0 is refused with
``ERROR`` bit 2. The ``ERROR`` bits are set independently of each other, and
bits 0, 1, 2 and 5 are cleared by writing 1 to them, with no effect on the
other bits. Bits 0, 1, 2 and 5 return to 0 with the register-ring reset and
keep their value through a compute reset. ``BLOCKS_DONE`` passes into ``cfg_clk`` as a Gray code and
is read as binary.

``ERROR`` bits 3 and 4 are the compute domain's protocol-error flags (see
`Links`_), read through a two-stage synchronizer in ``cfg_clk``. A read shows a
flag that was set at least three ``cfg_clk`` cycles before the read's data byte
is on ``cfg_in_data``, and can show either value for a flag set later. A read
of ``STATUS`` bit 0 or ``BLOCKS_DONE`` shows a block's or a job's end, or a job
stopped by the compute reset, that took place at least three ``cfg_clk`` cycles
and two ``clk`` cycles before the read's data byte is on ``cfg_in_data``, and
can show either value for a later one. Writes to bits 3 and 4 are ignored,
since the flags live in the compute domain and the only recovery from a
protocol error is the ring-wide compute reset, which clears them. A
register-ring reset leaves the flags as they are. A block counts as finished
when its last result beat has left the result port. A read of ``BLOCKS_DONE``
or of ``ERROR`` bits 3 and 4 in the three ``cfg_clk`` cycles and two ``clk``
cycles after a compute reset starts, and a read of ``STATUS``, ``BLOCKS_DONE``
or ``ERROR`` bits 3 and 4 in the three ``cfg_clk`` cycles after the
register-ring domain's release, can return any value, because the status
synchronizers are refilling. Read responses keep the position of the read in
the byte stream.

Start handshake
~~~~~~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 0 is a start. It is accepted while the core is
idle: no job running, no start request open, and the last request's
acknowledge withdrawn. An accepted start copies ``POSITION`` and ``BLOCKS``
into a holding bank, which has no reset, and opens a request. The compute
domain sees the request through a synchronizer and, while idle, takes the
configuration from the holding bank only, marks itself busy and acknowledges.
The register ring then closes the request and waits for the acknowledge to
fall. The request closes at most three ``clk`` cycles and five ``cfg_clk``
cycles after the cycle in which the start's data byte is on ``cfg_in_data``. A
compute reset that starts before then may or may not be followed by the job
after release, and ``STATUS`` read after the release shows which.

While the core is not idle, a start is refused and sets ``ERROR`` bit 0, and a
write to ``POSITION`` or ``BLOCKS`` is refused and sets ``ERROR`` bit 1. The
registers and the holding bank therefore stay stable from request to
acknowledge. A register-ring reset during an open request clears the visible
registers and the request, never the holding bank, so the compute domain either
starts with the configuration that was written or does not start at all.

The job ends, and busy falls, when the last block's last result beat has left
the result port. The next job starts at the round after the last one's.

Tile ports
----------

``age_tile`` holds tokens ``2i`` and ``2i+1`` for tile ``i`` (instances
``u_tile0`` to ``u_tile7``). Its 32 MACs compute
``acc[token][o] += act[token] * w[o]`` in signed INT8 to INT32.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - compute clock; synchronous reset, active low, from the top's
       synchronizer
   * - ``feed_stall``
     - in
     - 1
     - the stall register; the tile takes a feature in each cycle in which it
       is low
   * - ``feed_act``
     - in
     - 16
     - token ``2i`` in bits 7:0 and ``2i+1`` in bits 15:8
   * - ``feed_wgt``
     - in
     - 128
     - the weight row, output ``o`` in bits ``[8o+7:8o]``
   * - ``feed_first``, ``feed_last``
     - in
     - 1, 1
     - first and last row of a block
   * - ``drain_read``
     - in
     - 1
     - load the drain register in this cycle
   * - ``drain_addr``
     - in
     - 3
     - bit 2: token (``2i`` or ``2i+1``); bits 1:0: output group ``q``
   * - ``drain_data``
     - out
     - 128
     - outputs ``4q`` to ``4q+3`` of the addressed token, output ``4q+j`` in
       bits ``[32j+31:32j]``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains; ``scan_out`` reads 0 in the RTL

A feature taken in cycle ``c`` passes the input register, the product
register and the accumulator. The first row of a block loads the product into
the accumulator, later rows add it, and the last row also copies the finished
sum into the shadow bank. A drain read in cycle ``c+3`` or later returns that
sum, on ``drain_data`` from cycle ``c+4``. The bank keeps it until the next
block's last row: a read in cycle ``c'+2`` or earlier, where ``c'`` is the
cycle in which that row is taken, still returns it. A drain read in cycle
``d`` shows its data on ``drain_data`` from cycle ``d+1`` until the next read.
Each accumulator is held as a low and a high half of 16 bits, and the high
half is clocked only in a row that changes it or starts a block. No port
shows the split.

With ``ACC_BANKS = 1`` there is no shadow bank and ``feed_last`` is ignored.
The drain reads the accumulators, with the same timing, and ``c'`` is then the
cycle in which the next block's first row is taken.

A compute reset clears only the tile's valid bits. A row offered while ``rst_n``
is low is not taken, and the shadow bank and drain register keep their values
through a reset. A row already past the input
register when the reset is asserted can still reach the accumulators, so the
first row after a reset must carry ``feed_first``, which the top ensures.
