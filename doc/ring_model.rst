Ring protocol models
====================

The ownership and credit rules of the ring are checked with two Murphi models
before the ring stop and shard buffer RTL is built. ``model/ring_msg.m`` models
the messages between cores on a scaled-down ring. ``model/ring_stop.m`` models
one ring stop and its shard buffer cycle by cycle, as the RTL must build it.
Both are explicit-state models checked with rumur and follow the Ring protocol
and the Arrays and stalls sections of the interface specification.

``make model`` generates, compiles and runs both verifiers in ``build/model``
with four threads and a limit of 300 seconds each. It fails when a verifier
reports an error, times out, or prints no verdict. The target is not part of CI.

Message model
-------------

Four cores sit on a bidirectional ring. In round ``r`` the cores at positions
``r mod 2`` and ``r mod 2 + 2`` inject, a train travels two hops clockwise and
one counterclockwise, and a block is two rounds. This is the full-size ring
with every count halved (eight cores, four and three hops, four rounds), so
the trains of one round again use disjoint links. A train is two flits and every
in-link has two slots. The model runs two blocks, with the rounds counted
from 0 to 3, in two start states: one job of two blocks, and two jobs of one
block each. A core starts its second job only when its array has read the
last round of the first.

Each core has a job flag, a write pointer (round and feature) per direction,
two halves per direction with their owner, and the array read pointer. A link
holds its slot queue and the sender's credit count. Every flit carries its
source, feature and round as check data only, because the receiver infers the
round from its own write pointer as the RTL does. Fields of empty slots and
free halves are left undefined.

Every action is a separate rule, so any core can be arbitrarily late to start
its job, to take a flit, to inject (which covers a slow local shard) and to
read and free its halves.

.. list-table::
   :header-rows: 1

   * - rule
     - guard
   * - start job
     - the core is idle and has a job left
   * - inject
     - own round ``k`` owned by the job, every clockwise and counterclockwise
       train of the rounds before ``k`` written, counterclockwise half
       ``k mod 2`` owned by the writer, a credit on both out-links
   * - take flit from in-link
     - a flit in the slots, the direction receives a train in round ``k``,
       ``k`` owned by the job, half ``k mod 2`` owned by the writer, and for a
       forwarded train a credit and every earlier own-round injection complete
   * - array reads a half
     - the half of the current read round, lower source position first, is
       owned by the array

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a half is written only while its writer owns it and only once the
       array has read its previous round, and read only while the array owns
       it and after both flits of its round are written
   * - data
     - every flit taken from a link has the round and feature that the
       receiver expects and the source of the specification table, and every
       array reads the sources 0, 2, 1, 3 in every block
   * - order
     - a flit that the receiver does not expect is an error, so trains on
       every link arrive in round order and are never interleaved
   * - credits
     - credits plus occupied slots equal the slot count on every link, no
       flit is sent without a credit, and no flit arrives at a full in-link
   * - deadlock
     - every reachable state can reach the end of both blocks (liveness), and
       no state other than the end has no rule enabled

Ring stop model
---------------

The model is the counterclockwise stop of one core, because in that direction
the local shard and the in-link trains share the halves. Over two blocks of two
rounds the core sees its own round, a forwarded train, its own round and a
train that ends at this core. This is the pattern of a full-size core in
two blocks with the two forwarded rounds merged into one.

One rule firing is one ``clk`` cycle. The stop holds its pin register, two
slots, the out register, the out-link credit counter with the registered credit
input, the in-credit register, both halves with their owner, and the write
pointer. The pop rule takes the head slot into the half and, for a forwarded
train, into the out register in the same cycle, when the job owns the round,
the half is owned by the writer, and a forwarded flit has a credit and no
earlier own-round injection pending. The injection rule writes the local flit
into the half and the out register when rule 4 holds, the inject skid buffer
holds a flit, and both out-links hold a credit. A freed slot sets the
in-credit register, which is high in the next cycle.

The environment chooses its inputs in every cycle within the protocol: the
upstream sender with its own credit counter, which takes returned credits after
any delay, the downstream receiver, which returns credits after any delay, the
inject skid buffer, the credit of the clockwise out-link, the progress of the
clockwise trains (never past a forwarded round whose injection is pending),
and the array, which may stall in any cycle and reads the halves in round
order.

The ownership, data, order, credit and deadlock properties are those of the
message model, checked here per cycle. In addition, no half is read and
written in one cycle, the out register never takes a forwarded and an injected
flit in one cycle, and the latency limits hold.

.. list-table::
   :header-rows: 1

   * - latency
     - limit
     - model
   * - ring input to output, nothing blocking
     - 4 cycles
     - 3 cycles (pin register, slot, out register)
   * - freed slot to credit
     - 3 cycles
     - 1 cycle, at most one slot is freed per cycle

A flit counts as blocked once it or a flit ahead of it stays in the slots for
a cycle. Only unblocked flits are held to the input-to-output limit.

Sizes
-----

Two slots and two-flit trains are the smallest sizes at which a credit can be
outstanding while a train is still in flight and a second train can queue
behind the first. Two rounds per block give each core an own round and a
foreign round in every block, so an injection meets a train that it may
overtake. Two blocks reuse each half and cross the block boundary, where a
round-0 injection of the next block could overtake a late train of the last
block. Larger counts repeat these cases without adding a new one.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``ring_msg.m``
     - 398
     - 874,243
     - 5,170,016
     - 79 s
     - no error
   * - ``ring_stop.m``
     - 101
     - 10,247
     - 291,804
     - 2 s
     - no error

Every property was seen to fail on a broken copy of a model. The broken
copies are not part of the repository.

.. list-table::
   :header-rows: 1

   * - broken copy
     - failure
     - essence of the trace
   * - array reads the column read first of the specification table
     - data: sources out of order
     - in round 2 (block 1) core 2 reads its local shard (2) before source 0
   * - injection without the received-trains condition of rule 4
     - order: unexpected flit
     - core 2 has not started; core 3 injects round 1 and core 0 gets it while
       it expects the round-0 train of core 2
   * - injection also waits for its own round's clockwise train
     - deadlock
     - cores 0 and 2 each wait for the other's round-0 train right after
       starting
   * - in-link write without the writer-ownership condition (rule 2)
     - ownership: half written while the array owns it
     - core 3 takes the first flit of the round-2 train of core 0 into its
       counterclockwise half A before its array has read round 0
   * - sender credit counters start at three (both models)
     - credits above the slot count, flit at a full in-link
     - the third flit of a stop reaches two full slots after six cycles
   * - stop forwards without an out-link credit
     - credits: flit sent to a full downstream
     - the downstream holds two flits and returns no credit, and the stop
       forwards a third
   * - stop injects without writer ownership of its half
     - ownership: half written while the array owns it
     - the array has not read round 0 when the round-2 injection writes
       half A
   * - stop returns a credit only for forwarded flits
     - deadlock: the end with every credit returned is never reached
     - the credits of the round-3 train are lost
   * - two more register stages on the in-link
     - latency above limit
     - an unblocked forwarded flit leaves after five cycles

The column read first of the table in Rounds and hop counts holds only in
rounds with ``r mod 8 < 4``. In the other rounds, which are every second block,
it names the half with the higher source, against the rule that the lower
source position is read first and the order 0, 4, 1, 5, 2, 6, 3, 7. In round 4,
for example, core 4 would read its own shard before source 0. The models follow
the rule. The table is consistent with it when ``d`` is taken as
``(p - (r mod 4)) mod 8`` and the sources ``r`` and ``r+4`` as ``r mod 4`` and
``r mod 4 + 4``.

Removing the injection clause of rule 3 leaves the message model without error. A
core that forwards a train of round ``k`` received it from a source that
injected in round ``k``, and by rule 4 that source had already received in full
the trains of every earlier own round of this core, which were sent flit for
flit on both out-links. The clause can stay in the RTL as a local guard.

Removing rule 1 from the in-link guard of the message model also leaves it
without error, because every core runs the same job there and a train taken
early is written into the same half as it would be later. Rule 1 is still
needed in the RTL, because before the start the position is not yet taken from
the holding bank, so the hop count and the half of a train are unknown.

Decisions
---------

The specification leaves the following open. The models take the choice
stated.

* Each direction writes its halves in round order. In an own round the local
  shard is the counterclockwise writer, so a counterclockwise train of a later
  round waits in the slots until the injection is complete. At full size the
  train after an own round is forwarded, so rule 3 already holds it back.
* A half passes to the array at the end of the cycle in which its last flit is
  written, and back to the writer at the end of the cycle in which its last
  feature is read. The other side can use it from the next cycle.
* The pop and the injection are decided from register values of the current
  cycle (slot head, owner bits, credit counter). A credit that arrives in a
  cycle is spent from the next.
* The received-trains condition of rule 4 is read per flit from the write
  pointers. Once it holds it stays true until the injection is complete.

Counterexamples as tests
------------------------

Each counterexample maps to one run of the full-size testbench.

.. list-table::
   :header-rows: 1

   * - counterexample
     - testbench run
   * - column read first
     - two blocks with a different shard per source, checking every result of
       block 1 at every core
   * - rule 4 without received trains
     - start core 7 several hundred cycles after the others and check every
       result of both blocks
   * - rule 2 without ownership
     - stall one core's weight port for several hundred cycles in mid-block
       while the neighbours run on, and check every result
   * - credits above the slot count
     - assert at every in-link that a flit never arrives with eight slots full
       and at every out-link that credits never exceed eight
   * - forward without a credit
     - hold one neighbour model's credit output low for a train length, then
       release it, and check that no flit is lost
   * - lost credit
     - after a job of two blocks, check that every out-link holds eight
       credits
   * - latency
     - measure in-link to out-link latency of a forwarded flit with free slots
       and credits (three cycles, at most four) and freed slot to credit (at
       most three)

Not covered
-----------

* The message model returns a credit in the step that frees the slot. A
  delayed credit only keeps the sender waiting longer, which the interleaving
  of rules already covers, and the ring stop model checks the delay.
* The message model reads a half in one step, because ownership changes only
  at the last feature. The ring stop model reads feature by feature.
* At the scaled size a counterclockwise train travels one hop, so no core
  forwards counterclockwise in the message model. The ring stop model forwards
  counterclockwise.
* The ring stop model runs one job of two blocks. The gap between jobs is
  covered only by the message model.
* The clockwise stop is not modelled as a stop of its own. Its rule-3 stall
  appears in the ring stop model as the clockwise progress that the
  environment may not advance past a pending injection.
* The compute reset, the register ring, the skid buffer depths and the wrap
  of the round number modulo 4096 are not modelled.
