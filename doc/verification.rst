Anglesite-AGE verification
==========================

The testbench ``age_tb`` places ``age_top`` at one position of a full ring of
eight cores. The other seven positions are taken by behavioural models of the
core's ring stop and shard buffers, and a host drives the register ring. The
bench checks what is seen at the ports against a reference model written from
the Anglesite-AGE interface specification. It never looks inside the design,
overrides no parameter and writes no file, so the same bench runs on RTL and on
netlists. Its one check below the ports is made by the SRAM model that it
supplies, at the model's own pins (see `SRAM accesses`_). The tile
``age_tile`` is checked where it stands, as ``dut.u_tile0`` to
``dut.u_tile7``, and also by a small bench of its own (see `Tile bench`_) for
the port timing that the top never exercises.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/age_tb.sv``
     - clocks, resets, ring wiring, drivers, reset checks, the register-ring
       node ahead of the core under test and the runs
   * - ``tb/age_ref_pkg.sv``
     - reference model: ring tables, stimulus data, exact block results
   * - ``tb/age_tb_pkg.sv``
     - error counting, cycle count and register-ring frame helpers
   * - ``tb/age_tb_core.sv``
     - model of another core: in-link slots, credits, halves, array timing,
       injection under the order rules
   * - ``tb/age_tb_link_check.sv``
     - train order and content on one out-link, forwarding latency, credits
   * - ``tb/age_tb_result_check.sv``
     - result beats, result-port stall rules, block end times
   * - ``tb/age_tb_stream.sv``
     - valid/ready source for weight rows or the local shard
   * - ``tb/age_tb_cfg_host.sv``
     - register-ring host: frames and raw bytes out, frames and lone bytes
       back, read and write tasks
   * - ``tb/age_tb_cfg_node.sv``
     - model of another register-ring node
   * - ``tb/age_tb_cfg_check.sv``
     - byte timing and content on ``cfg_out`` of the core under test
   * - ``tb/age_tile_tb.sv``
     - bench of ``age_tile`` alone: feed, drain windows, rows offered in reset
   * - ``tb/macros/fakeram_256x64.sv``
     - SRAM model (a write replaces the word) and its access order check;
       listed with the bench's files, so the sign-off command's runs use it
       in place of the kit's model

The clock ``clk`` takes its period from ``+period_ns`` (0.893 ns by default).
Every run of ``make test`` and of the sign-off bench gives it 0.800 ns, the
period of the 1.25 GHz grade, so the workload's activity for power is taken
at that period. ``cfg_clk`` runs at 5 ns with a phase that drifts against
``clk``. The core under test sits at the position given by ``+pos`` (0 by default). Random
choices come from a generator seeded by ``+seed``, so a run repeats exactly in
every simulator. A watchdog ends a run after 60,000 ``clk`` cycles.

Reference model
---------------

Stimulus is a pure function of the reset count, the source position, the
block number since the compute reset and the feature or row number. The model
cores inject this data, the bench's inject port offers the local shard and the
weight port offers the rows, so the model predicts every train and every
result without observing the design.

Rounds are numbered from 0 after each compute reset. The model uses the hop
counts of the interface specification (section Rounds and hop counts) and
reads the lower source of each round first, so every block takes its sources
in the order 0, 4, 1, 5, 2, 6, 3, 7. The result for token ``t`` and output
``o`` is the exact sum over the block's 2,048 rows of ``a_k[t] * w_k[o]``.

Each out-link of the core under test must carry exactly the trains that the
model predicts, round by round, with the local shard in the core's own rounds
and the forwarded train in the others. A flit outside every train of the
running jobs is an error, and so is a train left unfinished at the end.

The model cores follow the order rules of the specification. They return a
credit one cycle after a slot is freed, or up to three cycles later in the
stall runs. Their arrays read one feature per cycle, lower source first, and
free a half after its 256th feature. They are reset with the core under test
and may send their first flit in the first cycle after its release, which is
earlier than a real neighbour would (the fourth cycle after its own release).
A model core can also start late and hold back its credit returns for a
while, as the runs below describe.

The host sends each register-ring frame as its header and data byte in
consecutive ``cfg_clk`` cycles. It queues a frame 0 to 3 cycles after a run
asks for it, drawn from its generator, and sends the header once the cycle
before it carried no byte. A reset of the first core of the chain counts as
that idle cycle, so a frame queued in the reset leaves in the first cycle after
release, and a frame
whose data byte would fall into the reset is sent again whole. While that core
is in reset the host drives noise on ``cfg_in_valid`` and ``cfg_in_data``, or
the back-to-back writes of ``+test=reset_cfg``. Sequences that break the frame
rule on purpose are sent as raw bytes, one per cycle. The host, the model node
and the byte check take a byte as a header unless the byte of the cycle before
was one. The host keeps each lone header apart from the frames, for the run to
claim.

Checks
------

A domain counts as in reset from the fall of its pin until the third rising
edge of its clock after the pin rises, and the first cycle after that edge is
the first cycle after release. The bench models each three-flop release to
know this window, with one more flop for the first cycle after release. Both
reset pins fall at time 0.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - results
     - every beat on ``res_data`` equals the model's INT32 values, 64 beats a
       block, blocks in order, none after the job
   * - result stalls
     - after a cycle with ``res_valid`` high and ``res_ready`` low, the next
       cycle has ``res_valid`` high and the same ``res_data``
   * - trains
     - order and content of every flit on ``cw_out`` and ``ccw_out``
   * - credits out
     - ``cw_in_credit`` and ``ccw_in_credit`` never give back more credits than
       flits received, so the sender never holds more than eight
   * - credits in
     - the core never sends a flit without a credit, and each model core
       reports a flit that arrives with no free slot
   * - forwarded credit
     - the credit of a forwarded flit's slot in the same cycle as the flit on
       the out-link, which is within the limit of three cycles
   * - forwarding latency
     - exactly three cycles from in-link to out-link for an unblocked flit
       (see below), which is within the limit of four
   * - reset outputs
     - ``cw_in_credit``, ``ccw_in_credit``, ``cw_out_valid``,
       ``ccw_out_valid``, ``inj_ready``, ``wgt_ready`` and ``res_valid`` low at
       every clock edge while ``clk``'s domain is in reset, and
       ``cfg_out_valid`` low while ``cfg_clk``'s domain is
   * - release
     - ``inj_ready`` and ``wgt_ready`` still low in the first cycle after
       release, and no flit on an out-link in the first three cycles after
       release
   * - reset inputs
     - the bench drives noise on every ring input, ``inj_valid``,
       ``wgt_valid`` and ``cfg_in_valid`` while the domain is in reset, and
       the results and trains that follow must be right
   * - register ring
     - every byte on ``cfg_out`` leaves exactly two ``cfg_clk`` cycles after
       the byte that it comes from, which is a header unless the byte of the
       cycle before was one. Reads and writes pass with ``hops`` reduced, and
       responses and reserved frames unchanged. A taken write leaves nothing,
       and a taken read leaves a response header and data byte in its own
       place, so a lone read leaves a lone response header. Nothing else
       appears, and a frame or lone byte that reaches the host unclaimed fails
       the run
   * - registers
     - values read back in each run, as listed under `Runs`_
   * - SRAM accesses
     - each shard-buffer SRAM enabled only to write a flit or to read a
       feature for the array (see `SRAM accesses`_)
   * - clock gates
     - each gated clock added for power in releases 1.2 and 1.3 pulses only in
       the cycles in which its unit works, checked by assertions in the RTL
       (see `Clock gates`_)

A forwarded flit is taken as unblocked when it is not the first flit of its
train, the previous flit of the train left on the out-link no later than two
cycles after this flit arrived (so that its slot was free when this flit
passed the pin register), and the out-link held a credit for it counting only
credits returned at least two cycles before it arrived. Within a train the
half, the round and the earlier injections no longer block, so these are the
only conditions left. The first flit of a train is not checked, because half
ownership is not visible at the ports.

The bench cannot see a slot freed for a flit that is not forwarded, so the
credit timing is checked for forwarded flits only. Reads of ``STATUS`` and
``BLOCKS_DONE`` in the three ``cfg_clk`` cycles after a register-ring release,
and of ``BLOCKS_DONE`` in the three after a compute reset starts, may return
any value and are never checked. The rule that
the stall register reaches every tile enable in one cycle is checked by an
assertion inside the RTL. The RTL's assertions skip every clock edge at which
the synchronized reset is low or unknown, so a synchronizer that has not yet
seen its pin does not make them fire.

SRAM accesses
~~~~~~~~~~~~~

The SRAM model checks the rule of the interface specification (section Shard
buffer halves) that a shard-buffer SRAM is enabled only in a cycle in which a
flit is written into it or a feature is read from it for the array. From the
release of the compute reset on, every instance expects at its pins writes of
addresses 0 to 255 in order, then reads of 0 to 255 in order, and so on. An
enable in a cycle with no such access repeats an address, skips one or goes
the wrong way, and fails the run at the access after it at the latest.
``age_tb`` turns the check on and tells the model in which cycles ``clk``'s
domain is in reset. Accesses in reset are not checked, and the order starts
again at a write of address 0 after each compute reset. The other benches that
use the model leave the check off.

Clock gates
~~~~~~~~~~~

From release 1.2 each shard-buffer SRAM is clocked through its own gate in
``age_sram``, which is open in a cycle with the SRAM's enable high and while
the compute reset is held. The drain keeps one 128-bit register for each row
of four tiles (``u_drain.g_row[0]`` for tiles 0 to 3, ``g_row[1]`` for tiles 4
to 7), each on a gated clock and loaded with the word of the tile just read,
and ``u_drain.row_q`` chooses between them. From release 1.3 the high half of
each tile accumulator (``g_token[*].g_out[*].accum_high``) has its own gate,
open in a row that changes it or starts a block. None of this is seen at the
ports, so four assertions in the RTL compare each gated clock's rising edges,
or each change of ``row_q``, with the cycles in which the unit is meant to
work. A
tile shows the word of a drain read in cycle ``d`` on ``drain_data`` from
cycle ``d+1``, so a row register loads at the edge that ends cycle ``d+1``.
The scan enable opens every gate, so edges while it is high are allowed.

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
     - mutant caught
     - first caught by
   * - ``age_sram`` ``ram_clock_on_access``
     - the SRAM clock rises only at the end of a cycle in which the SRAM's
       enable is high, or while the compute reset is held
     - the gate's enable stuck at 1 (open in every cycle)
     - ``+test=workload``, in ``u_cw_buf.u_h0_lo`` at the first edge after
       release
   * - ``age_drain`` ``g_row[*].loads_after_row_read``
     - a row register's clock rises only at the end of the cycle after a
       drain read of one of the row's tiles
     - the row gate's enable without its row term, or without its valid
       term
     - ``+test=workload``, in ``g_row[1]`` at block 0's first drain read
       (row term), and in ``g_row[0]`` in the first cycle after release
       (valid term)
   * - ``age_drain`` ``row_changes_after_read``
     - ``row_q`` changes only at the end of the cycle after a drain read of a
       tile in the row that it then selects
     - ``row_q`` loaded in every cycle
     - ``+test=workload``, at the end of block 0's drain
   * - ``age_tile`` ``g_token[*].g_out[*].high_clocked_on_change``
     - the clock of an accumulator's high half rises only at the end of a row
       that changes the high half or is the first of a block
     - the gate's enable without its change term (open in every row)
     - ``+test=workload``, in ``u_tile0.g_token[0].g_out[0]`` at 338 ns

Every run of the bench catches each of these mutants on the same assertion,
and all twelve runs passed on each of them with the assertions turned off
(``+verilator+noassert``) before the cut-frame part of ``+test=reset_cfg``
was added, which was not run on them. No other
change of the SRAM and drain enables that was tried survives. An inverted enable, an inverted reset term or a row gate that takes
the other row's reads fails the same assertions. A gate that stays closed, or a
``row_q`` that never loads, gives wrong results, and an SRAM gate without its
reset term fails the SRAM access check in ``+test=reset_compute`` only.
``make gate-selftest`` builds the bench on a copy of the RTL with each of the
five mutants of the table in turn, and fails unless the workload run stops on
the assertion named for it.

Runs
----

Each run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL``
and raises ``$error``. Every run also checks results, trains, credits, reset
outputs and register-ring bytes throughout, and reads ``ERROR`` at its end,
where bits 3 and 4 must be 0. The register-ring frames of every run follow the
frame rule, except the raw bytes of the cut-frame part of ``+test=reset_cfg``.
The
findings are those of the design review of the plan.

The model cores can send a flit with no credit and return a credit that is
not owed, one direction at a time, for ``+test=protocol_errors``. The bench
announces each such fault to the link checker of its direction, which then
expects exactly that fault: a flit into eight held slots, or a credit beyond
eight, that was not announced fails the run, and so does an announced fault
that never happens. From the fault to the next compute reset the interface
leaves slots, credits and results undefined, so the link and result checkers
and the model cores stop judging that stretch and start again after the
reset. A run that ends in it fails.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it does and checks
     - finding
   * - ``+test=workload``
     - six blocks with ``res_ready`` high and a weight row offered every cycle;
       prints ``FIGURE block_cycles N``, the largest time between consecutive
       block ends from the second block's on, which must be 2,048; gives the
       activity for power
     - R6, R7
   * - ``+test=stalls +seed=1``, ``+test=stalls +seed=2``
     - three blocks with random gaps on the weight and inject ports,
       ``res_ready`` low 30% of the time, random credit delays and slot holds
       in the model cores; no weight row is offered for 600 cycles from row
       700 of block 1 while the ring runs on, so the writers reach halves that
       the array still owns; ``STATUS`` reads busy in the job
     - R1, R6
   * - ``+test=reset_compute``
     - ``rst_n`` alone in the middle of a block's result drain with the ring
       busy; the core moves to position 1 so that a flit reaches ``cw_in`` in
       the first cycle after release, with valid on the inject and weight ports
       and ``res_ready`` high from that cycle; a one-block job must be right;
       then a second reset in mid-traffic, with the core moved to position 3
       (a flit on ``ccw_in`` in the first cycle) and ``POSITION``, ``BLOCKS``
       and a start written during the reset, which must start a two-block job
       after release; ``BLOCKS_DONE`` and ``ERROR`` read back; ``ERROR`` bit
       5, set by a write to a read-only address before each reset, still reads
       1 after it
     - R2, R4, E2
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone in mid-traffic; a read of ``BLOCKS`` must reach
       ``cfg_in`` in the first ``cfg_clk`` cycle after release and read 1,
       then ``POSITION`` 0, ``ERROR`` 0 and ``STATUS`` busy while the job runs
       on right; then four register-ring resets at increasing delays after a
       start, each of which must leave the core started with the written
       position and block count or not started at all; ``ERROR`` bit 5, set
       before the reset, reads 0 after it, and the writes to read-only
       addresses that the host sends back to back while ``cfg_rst_n`` is low
       leave it 0
     - R2, R4, S3, E2
   * - ``+test=busy_writes``
     - a start while a start is open sets ``ERROR`` bit 0; in the job, a
       write to ``BLOCKS`` alone and to ``POSITION`` alone each set bit 1, and
       a start sets bit 0, with nothing changed; write-one-to-clear of each
       bit; exactly two blocks come out; a start with ``BLOCKS`` 0 sets bit 2
       and starts nothing; ``POSITION`` upper bits, ``CONTROL`` and address
       7 read 0 and ``REVISION`` 0x14; ``ERROR`` bit 5: a write to each of 3,
       4, 6 and 7 sets it with every register read back unchanged, writes to
       0, 1, 2 and 5 leave it clear, write-one-to-clear of bit 5 and of bits 0
       to 2 beside it, bit 5 with bits 0, 1 and 2
     - R5, E2
   * - ``+test=late_neighbour``
     - three blocks; the model core at position 7 (3 when the core under test
       is at 7) injects 400 cycles late in round 3, and the other round-3
       source 300 cycles late in round 7; every train order and result checked
     - R1
   * - ``+test=extremes``
     - a block with every activation and weight -128 (every result +2^25) and
       a block of -128 by 127 (every result -33,292,288)
     - R3
   * - ``+test=cfg_chain``
     - the core and one model node after it, both fresh from reset; writes
       and reads addressed by hop count give them different positions; a
       frame for a third node, a read response and a reserved frame pass
       through with the right headers; ``REVISION`` read at both nodes; writes
       to 3, 4, 6 and 7 for the second node set its bit 5 and leave the
       first node's ``ERROR`` 0; then a one-block job
     - S1, E2
   * - ``+test=jobs +pos=5``
     - the core at position 5; a two-block job, then a one-block job in which
       the clockwise downstream model core returns no credit for 700 cycles,
       so the core must stop with exactly eight flits sent and lose none after
       the credits return; ``STATUS`` busy in the job and 0 after it,
       ``BLOCKS_DONE`` 2 and then 3
     - S1
   * - ``+test=positions``
     - the core takes positions 0 to 7 in turn, each after a compute reset,
       with a two-block job at each; the clockwise upstream model core starts
       500 cycles after the others, so the first injection at each position
       waits for its train; both blocks checked at every position
     - R1
   * - ``+test=protocol_errors``
     - the core at position 2 stalls in round 0 with full in-links and no
       credit; in each direction a flit is sent with no credit so that it is
       written in the cycle in which a slot is freed, which must leave the
       flags clear and the results right; then, each after its own compute
       reset, a flit into a full in-link and a ninth credit in each direction;
       after each, ``ERROR`` must show the flag in a read whose data byte is on
       ``cfg_in_data`` three ``cfg_clk`` cycles after the flag is set, and
       keep it through three more reads, a write of ``0x18``, a start with
       ``BLOCKS`` 0 (bit 2), a write of ``0xFF`` (bits 0 to 2 clear) and a
       register-ring reset; in the compute reset and after it ``ERROR`` reads
       0; a last one-block job must be right
     - E1
   * - ``+test=reset_cfg``, cut frame in the core ahead
     - the core under test behind a model node with a reset pin of its own,
       whose valid the second stage of its own synchronizer gates from the
       fall of the pin. A write of ``POSITION`` through it
       (``0x08``, ``0x05``) is cut by its reset, which falls in cycle 3 after
       it has sent the header on as ``0x00`` in cycle 2. In the gapped form the
       data byte arrives in reset in cycle 4, as the old rule allowed, and in
       the consecutive form it would leave in cycle 3. Each form runs with
       holds of 1 to 4 cycles and falls 0.2, 2.5 and 4.7 ns into the cycle.
       The core under test must see one lone header each time, and after the
       host's repeat ``POSITION`` reads 5, a written ``BLOCKS`` reads back,
       ``ERROR`` and ``STATUS`` read 0 and ``POSITION`` of the core ahead
       reads 0. Reads cut in the same way come back as a lone response header
       (``hops`` 1) and as a lone read (``hops`` 2), which the run claims
     - K1
   * - ``+test=reset_cfg``, cut frame in the core under test
     - a write of ``POSITION`` (``0x00``) cut by ``cfg_rst_n``, which falls
       in cycle 3 and is held 2 to 4 cycles. In the gapped form the header
       comes in cycle 0 and the data byte ``0x02`` in the first to fourth
       cycle after release, and in the form that keeps the rule the header
       comes in the last cycle in reset and ``0x02`` in the first cycle
       after release. The pin falls 0.2, 2.5 or 4.7 ns into its cycle. The
       core must see two lone headers in the gapped form and one in the
       other, and after the host's repeat (``0x00``, ``0x05``) ``POSITION``
       reads 5, a written ``BLOCKS`` reads back and ``ERROR`` and ``STATUS``
       read 0. A lone write header to ``STATUS`` must leave ``ERROR`` bit 5
       clear
     - K1

The counterexamples of the ring protocol models map to these runs.

.. list-table::
   :header-rows: 1

   * - counterexample
     - covered by
   * - column read first
     - ``+test=positions`` (block 1 at every position)
   * - rule 4 without received trains
     - ``+test=positions`` (late start of the upstream neighbour) and
       ``+test=late_neighbour`` (late injection of a started neighbour)
   * - rule 2 without ownership
     - ``+test=stalls`` (weight port stopped in mid-block)
   * - credits above the slot count
     - every run (credits out, credits in); in ``+test=protocol_errors``
       the injected ninth credit is expected and flagged
   * - forward without a credit
     - ``+test=jobs +pos=5`` (credit returns held for 700 cycles)
   * - lost credit
     - ``+test=jobs +pos=5`` (exactly eight flits sent into the held link
       after a two-block job)
   * - latency
     - every run (forwarding latency, forwarded credit)

Note that a model core that has not started takes no flits, so the ring backs
up in both directions behind it. A late injection by a core that has started,
as in ``+test=late_neighbour``, leaves the other direction running, which is
the case of the counterexample.

Tile bench
----------

``age_tile_tb`` drives ``age_tile`` alone, because the top never offers rows
in reset and reads the drain only when a block is finished. It feeds 24 blocks
of 1 to 41 rows of random INT8 data with -128 and 127 mixed in and random gaps
of ``feed_stall``, and reads ``drain_data`` in about 60% of the cycles with a
random ``drain_addr``. Each read is checked against the exact sums of the
block that the bank holds at the cycle of the read, as the interface
specification gives it for the configured ``ACC_BANKS``. The reads in the
cycles ``c+2`` and ``c+3`` after every last row are always made, so both edges
of each window are checked. ``drain_data`` must keep the last read's value in
every cycle until the next read.

Two compute resets fall in the middle of a block, three or more rows after the
last row of the block before. During each, rows are offered with
``feed_stall`` low and both ``feed_first`` and ``feed_last`` set, and none may
be taken, so the bank must still hold the previous block afterwards. The run
fails if fewer than 24 blocks, 240 checked cycles or 24 window edges are seen,
or after 5,000 cycles. The sign-off command runs it for the tile as an extra
bench with ``+seed=1`` and ``+seed=2``, and ``make test`` runs the same two
runs in both simulators.

Results
-------

The sign-off figures for the runs above are given below. Coverage counts
every run together, including the tile bench for ``age_tile``.

.. list-table::
   :header-rows: 1

   * - check
     - ``age_top``
     - ``age_tile``
   * - lines covered
     - 356 of 356
     - 26 of 26
   * - branches covered
     - 154 of 154
     - 6 of 6
   * - mutants caught, all modules
     - 30 of 30 (one more replaced as proved equivalent)
     - 27 of 30 (one more set aside)
   * - mutants caught, control logic
     - 20 of 20
     - 17 of 20

The figures are from the whole sign-off of a clean checkout of ``7c84d34``
(``runs/release_1.3.rst``). The six tile survivors each open an
accumulator's high-half gate in every valid row: ``high_changes``, its
first-row term or its carry term stuck at 1 (numbers 15, 18, 26, 94, 99 and
106 of the draw). The high half then loads the value it already holds, so no
port changes, and sign-off's proof from a start of zeros did not show them
equivalent. Sign-off simulates its mutants from the RTL without assertions,
so ``high_clocked_on_change``, which stops the workload run on each of them
(``make gate-selftest``), cannot catch them there.

In release 1.0, before the SRAM access check,
``u_cw_buf.u_h0_hi.enable`` stuck at 1 survived, because no word that the
array reads ever changes under it. The SRAM then writes the current data at
the write pointer in every cycle, and that address is written again with its
own flit before the pointer moves on. The SRAM access check now catches it,
first in ``+test=cfg_chain``.

Faults
------

Seven faults of the protocol-error logic, six of the release 1.4 logic and
the frame decode of release 1.8, one patch each in ``tests/faults/``, are
planted by the sign-off command's faults check (``[[fault]]`` in
``signoff/age_top.toml``), and each must make a bench run fail. The draw of mutants touches the protocol-error
logic only twice (``u_ccw_stop.protocol_error_q`` stuck at 1, and a constant
bit of the credit comparison), and the release 1.4 logic not at all in three
draws, so the patches cover both on purpose.

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - first caught by
   * - ``slot_overrun_never``
     - a flit into a full in-link never sets the flag
     - the RTL's ``slots_bounded`` assertion
   * - ``credit_overrun_never``
     - a ninth credit never sets the flag
     - the RTL's ``credits_bounded`` assertion
   * - ``error_not_sticky``
     - the flag follows its condition instead of holding
     - the RTL's bound assertions
   * - ``error_bits_swapped``
     - bits 3 and 4 swapped in the read
     - ``+test=protocol_errors``
   * - ``error_flags_write_clear``
     - a write of 1 clears bits 3 and 4
     - ``+test=protocol_errors``
   * - ``slot_overrun_ignores_pop``
     - a flit into eight held slots sets the flag even when one is freed
     - ``+test=protocol_errors`` (the flit that meets a freed slot)
   * - ``credit_overrun_at_seven``
     - the eighth credit, which keeps to the protocol, sets the flag
     - ``+test=workload`` (``ERROR`` read at the end)
   * - ``revision_wrong``
     - ``REVISION`` reads 0x13
     - ``+test=busy_writes``
   * - ``refused_misses_address_7``
     - a write to address 7 does not set ``ERROR`` bit 5
     - ``+test=reset_cfg``
   * - ``refused_by_control``
     - a write to ``CONTROL`` sets bit 5
     - ``+test=reset_cfg``
   * - ``refused_cleared_by_bit_4``
     - a write of 1 to bit 4 clears bit 5
     - ``+test=reset_compute``
   * - ``refused_not_read``
     - bit 5 reads 0
     - ``+test=reset_compute``
   * - ``refused_kept_in_reset``
     - the register-ring reset leaves bit 5
     - ``+test=reset_cfg``
   * - ``frame_toggle``
     - the frame decode of release 1.8, which tells a header from a data byte
       by a toggle, so a cut frame leaves a core out of step
     - ``+test=reset_cfg``

The "first caught by" column of the release 1.4 faults comes from a run of
the bench in the second simulator on 21 such changes of the new logic, every
one caught, made while the checks were written. Sign-off's faults check
repeats six of them.

With the assertions switched off (``+verilator+noassert``), the bench's
``ERROR`` reads caught the first three as well, in a run made while the bench
was written and not repeated by sign-off.

Known weaknesses
----------------

* That a compute reset leaves ``ERROR`` bit 5 is seen only in its behaviour:
  the register ring has no compute reset, so no fault can be planted that
  clears the bit on it.
* ``REVISION`` and bit 5 of the second node in ``+test=cfg_chain`` come from
  the bench's model node, so that run checks how the core forwards those
  frames, not a second copy of the RTL.
* The core ahead in the cut-frame part of ``+test=reset_cfg`` is the bench's
  model node, so the cut is made by the model's reset and port gating, not by
  a second copy of the RTL.
* The byte check does not know register values, so the data byte of a
  response is checked only by the read that asked for it.
* Lone bytes arise only in the cut-frame part of ``+test=reset_cfg``, always
  from a reset that falls in cycle 3 of the cut frame, at one seed and
  position. A reset that cuts the header
  itself as it leaves the core ahead is not tried.
* Writes to addresses 0, 1, 2 and 5 are checked to leave bit 5 clear by one
  read after all four.
* The first three faults above are stopped by the RTL's assertions before the
  bench's own reads see them, so sign-off's record of them does not show the
  bench's check.
* The read at the three-cycle bound shows the flag 3.0 to about 4.2
  ``cfg_clk`` cycles after it is set, as the interface allows. A
  synchronizer one or two stages longer would still pass.
* ``+test=protocol_errors`` injects faults only while the core is idle and at
  position 2. The timing of the flit that meets a freed slot rests on the
  delay measured in the run (3 cycles in both directions), which the run
  checks twice before it relies on it. The stop of the checkers in the
  undefined stretch is never exercised, because the idle core sends nothing
  then.
* The tile's own sign-off lists the top bench's first eleven runs, and not
  ``+test=protocol_errors``, which touches no tile logic.
* The clock-gate assertions (see `Clock gates`_) are in the RTL only, so the
  netlist runs of sign-off do not check the gates, and sign-off's mutant
  runs, which read the RTL without assertions, do not either. Six tile
  mutants of the high-half gates survive there for that reason. They check that a gate is
  not open too often and leave a gate that stays closed to the results and the
  SRAM access check. ``row_q`` is checked by its value, so a load that keeps
  the value is not seen. The bench holds ``scan_en`` low, so the scan term of
  the gates is never exercised. Only the sign-off power figure shows what the
  gates save.

* A freed slot is seen at the ports only for a forwarded flit, so the credit
  timing of a flit that ends at this core is checked by the ring stop model
  and the RTL's own assertion, not by the bench.
* ``credits above the slot count`` is checked at the links of the core under
  test only. The seven neighbours are models.
* An SRAM enable in a cycle with no access is seen only through the access
  after it, so one in the last cycles before a compute reset or before the
  end of a run goes unseen.
* The flat timing drain data group searches every path through the tiles'
  ``drain_data`` pins without naming its start and end registers, because a
  search between named registers took 13 minutes a corner. Its paths start at
  the tiles' ``drain_data`` registers and end at the row select registers
  ``u_drain.g_row[*].data_q``, but the script does not require that. The asynchronous assertion of ``rst_n``
  through the synchronizer's clear is bounded by its maximum delay at the top
  and is not timed flat.

Running
-------

``make test`` builds both benches and runs them in both simulators, and fails
when any run fails. The top's bench runs every entry of the bench's plusargs
in ``designs/age_top.json``, with output under ``build/sim/``. The tile bench
runs the plusargs of its ``[[extra_bench]]`` entry in
``signoff/age_tile.toml``, with output under ``build/sim/tile/``.
``make test-verilator`` runs both in Verilator alone. The sign-off command
runs the top's list from the same file with
``signoff run signoff/age_top.toml --only design,bench``, and the tile bench
with the coverage and mutant checks of ``signoff/age_tile.toml``. In
``make test`` at commit ``37963e6`` the twelve runs of the top took about
1.2 seconds together in Verilator on the RTL, and the two tile runs a few
hundredths of a second.

The simulators and their options are described in ``tools/README.rst``.
