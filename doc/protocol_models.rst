Protocol models
===============

The reservation table, the read trackers, the write-back queues and the commit
grant form a replay protocol together with the directory contract in
:doc:`integration`. The engine holds copies of lines that software may store
to at any time. For each copy it must either get its write-back to the home
ahead of the store, or drop it and read the line again, and it must never wait
for a store that waits for the engine. We check this protocol with two small
Murphi models in ``model/``, at the smallest size at which requests collide:
two lines of one page, one port, one read tracker, two table entries and two
pending-write slots.

The message model treats the fabric port, the directory and the engine's
tables as exchanges of messages, in any order that the channels allow. The
cycle model follows the spine's registers one clock cycle at a time, with the
bypasses that the specification states and no others. ``make model`` runs both
(it calls ``make -C model``). It installs the checker from the Debian package
``rumur`` when it is missing, compiles the generated C with ``-O2 -mcx16`` and
takes about four and a half minutes on four threads. No run is allowed more
than five minutes, and a run that reaches that limit fails.


What the models check
---------------------

Neither model carries line data. Memory holds one bit per line that says
whether the line still has revoked tags, and every copy of a line inside the
engine or on its way to the home carries a stale bit. When the home performs a
store, every copy of that line becomes stale. A store never adds a revoked
capability, because software does not store capabilities to freed heap during
a sweep. Stores are unbounded in number, so a line can be stored to again and
again while the engine works on it.

Both models check the following.

- No store is overwritten by stale engine data. The home must never perform an
  engine write whose copy is stale.
- When the sweep completes, every line in memory is free of revoked tags, or
  the line was reported with an error.
- Every message is one that its receiver expects in its state. An R beat must
  belong to a line that its tracker still waits for, a B must belong to a
  pending write of the same line, and a snoop response must match the oldest
  accepted snoop, whose store must be waiting for it.
- A line has at most one live copy in the engine (tracker, input register,
  allocation stage, table entry, pending write or re-read list).
- Responses arrive in snoop order, and a ``snp_done`` never reaches the
  directory before the ``snp_rsp_wb`` response of its own write.
- The locked read is never dropped or discarded by a snoop, and no line is
  read more than three times after its first read.
- From every reachable state the sweep can still complete with every store
  performed. This catches deadlocks and stores that are held forever.

Each model also lists cover points, which show that the checker reached the
cases of interest (a locked read in flight with a store waiting for
``snp_ready``, a store held until ``snp_done``, a response and ``snp_done`` in
one cycle, and others). Every one of them is hit.


Message model
-------------

``model/replay_messages.m`` holds one fabric port with the AR, R, AW, W and B
channels, the directory, and the engine's tracker, table, write-back queue,
output register, pending writes, fill slot, re-read list and lock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - as modelled
   * - page and bitmap
     - Two swept lines read by one two-beat burst, and one bitmap line that
       only fills read.
   * - AR and R
     - One AR output register, valid held until the home accepts it. Beats of
       one ID in order, sweep and fill IDs interleaved. ``RREADY`` always high.
       R beats may carry an error response.
   * - AW, W and B
     - AW and W accepted separately with back-pressure, valid held. The home
       performs the write at a later step and returns B in any order, with an
       optional error response.
   * - directory
     - Up to two stores outstanding, at most one per line, each snooped with
       ``snp_valid`` held until ``snp_ready``. The home follows the four
       properties of the directory contract.
   * - snoop path
     - Accepted snoops wait in order for their compare. Responses and
       ``snp_done`` return on one in-order path.
   * - lanes
     - A line in a lane may miss and wait for the one fill slot, which later
       misses to the same bitmap line join. Its result follows from its data.

With the contract and the rules of the specification, the model explores
3,999,037 states in 68 seconds without an error. Most of that time goes to the
liveness proof.


Cycle model
-----------

``model/replay_cycles.m`` is one rule per clock cycle. The rule's parameters
are the inputs of that cycle: an R beat from the home, ``ARREADY``,
``AWREADY`` and ``WREADY`` together, a new store presented by the directory, a
lane result for one entry, and a store that the home performs. Each register
of the spine's port logic is a register of the model: the AR output register,
the R port input register, the allocation stage, the tracker, the re-read
list, the table entries, the write-back queue, the request register, the
AW/W output register, the pending-write slots, the B port input register, the
snoop input, response and output registers, and the ``snp_ready`` flop. The
home performs a write at its AW/W handshake and returns its B a fixed number
of cycles later. A lane takes any number of cycles from one, so a line that
waits for a fill is covered too.

The compare in cycle *c* sees the state of that cycle, including an allocation
or grant in it, and acts as follows for the snooped line.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - where the line is in cycle *c*
     - response
     - action
   * - tracker, beat not yet at the R pins or at the pins in *c*
     - hit
     - Mark the tracker. The beat takes the mark into the port input register.
   * - port input register
     - hit
     - Mark the beat. The mark travels with it to the allocation stage.
   * - allocation stage
     - hit
     - The new entry is written with its snooped flag set. If the stage
       discards the beat anyway, nothing more is done.
   * - entry in the lane
     - hit
     - Set the snooped flag. A lane result for that entry in *c* must see it.
       A changed line is then dropped and re-read, an unchanged one released.
   * - entry in the queue, not granted in *c*
     - hit
     - Drop the write-back, release the entry and re-read the line.
   * - entry granted in *c*
     - hit, wb
     - The grant goes on.
   * - pending write, also one whose B sits in the B input register in *c*
     - hit, wb
     - That B's ``snp_done`` takes the same slot of the response register.
   * - on the re-read list, or nowhere
     - miss
     - None. Directory property 3 protects the next read.

The grant in cycle *c* uses the request register, which holds the queue head
from the end of cycle *c* - 1. It needs that entry still queued and at the
head, so a drop in the request cycle cancels it. It also needs the output
register free at the start of *c* or handshaking in *c*, and a pending-write
slot free at the start of *c*. Entries and slots freed in a cycle are not
reused in that cycle.

With B latencies of 0, 2 and 3 cycles, one pending-write slot or one table
entry, the model finds no error. The runs at the end of this page give the
state counts.


Locked read
-----------

After a line's third drop its next read is locked. When that re-read is
chosen in cycle *d*, ``snp_ready`` falls from cycle *d* + 1. The AR leaves in
the first cycle in which ``snp_ready`` is low and the snoop input register is
empty, which is *d* + 2 at the earliest, and its tracker is allocated with it.
Responses still in the response and output registers need not drain, because
their stores wait for those responses and property 3 then holds the locked
read behind them. In the models the page burst and other re-reads wait while
the lock drains, and fills go ahead. The lock protects only its own line, so
that order is free. Only one line is locked at a time, and a second line that
reaches three drops waits for its read until the first lock has ended.

The lock ends in the cycle that the locked line is granted or released, and
``snp_ready`` rises in the next cycle. A snoop of that line presented in the
grant cycle is therefore accepted one cycle later and answered with
``snp_rsp_wb``. If the locked beat is discarded because no entry or lane
credit is free, the lock stays and the line is read again at once under it.


Rules that the models settle
----------------------------

These rules follow from the models and hold for the RTL and the testbench as
well.

- The drop count is taken when a marked beat is discarded at allocation, when
  a snooped line comes back changed, and when a queued write-back is dropped.
  It travels with the line on the re-read list. A discard because no entry or
  lane credit is free does not count.
- A tracker is seen by the compare from the cycle after its allocation, that
  is from the cycle its AR is in the output register. A snoop compared
  earlier was accepted before the AR can reach the home.
- The directory takes a response before a ``snp_done`` of the same cycle, so a
  ``snp_done`` that arrives with the ``snp_rsp_wb`` response of its own write
  releases that store.
- The directory ignores a ``snp_done`` for a line that holds no store, and it
  keeps at most one store per line outstanding.
- After a B error the home has not performed the write. The line is reported,
  its pending slot is freed and ``snp_done`` is still sent.
- A snooped line that the lane reports unchanged is released without a
  re-read, since a store adds no revoked capability.


Counterexamples
---------------

We removed each rule or property in turn. Every removal gives a
counterexample, and each becomes a case in a bench run.

.. list-table::
   :header-rows: 1
   :widths: 24 8 48 20

   * - removed
     - model
     - what goes wrong
     - bench run
   * - directory property 1
     - message
     - The home performs a store before the engine has compared its snoop. The
       line's old beat is allocated unmarked and written back over the store.
     - ``commit_race``
   * - ``snp_done``, home waits for the next engine write
     - message
     - Both lines' writes are already performed at the home when their snoops
       answer ``snp_rsp_wb``, and both stores wait forever.
     - ``hot_line``
   * - ``snp_done``, home performs the store when it holds no write
     - message
     - The write has been granted but has not reached the home when the
       response arrives, so the store is performed first and then overwritten.
     - ``hot_line``
   * - directory property 3
     - both
     - A snoop finds nothing, the engine then reads the line, and the home
       serves the old data before the store.
     - ``snoop_tracker``
   * - directory property 4
     - message
     - The home holds the locked read's beat behind a store whose snoop
       ``snp_ready`` keeps out, and neither moves.
     - ``hot_line``
   * - lock before the AR
     - both
     - With the lock starting at the R handshake, a snoop accepted while the
       locked beat is on its way, or in the handshake cycle itself, marks it.
     - ``hot_line``
   * - tracker discards counted
     - both
     - A line whose beat is marked on every pass is read again and again and
       never reaches the lock.
     - ``snoop_tracker``
   * - ``snp_done`` on the response path
     - both
     - A ``snp_done`` on a shorter path reaches the directory before the
       ``snp_rsp_wb`` response of its write, so the store waits for a message
       that has already passed.
     - ``hot_line``
   * - mark in the port input register
     - cycle
     - A snoop compared while the beat sits in the port input register answers
       a miss, and the old data is written back over the store.
     - ``snoop_tracker``
   * - compare sees the allocation
     - cycle
     - A snoop compared in the beat's allocation cycle answers a miss, and the
       new entry carries no snooped flag.
     - ``snoop_tracker``
   * - lane result sees the compare
     - cycle
     - A snoop compared in the cycle that the lane returns the line sets the
       flag too late, and the line is queued and written back.
     - ``commit_race``
   * - compare sees the grant
     - cycle
     - A snoop compared in the grant cycle drops a write-back that is already
       in the output register and answers without ``snp_rsp_wb``.
     - ``commit_race``

The bench cases sweep the snoop's offset over a few cycles around the event
rather than hit one cycle. For ``commit_race`` that is from three cycles
before the grant to three after, with ``AWREADY`` and ``WREADY`` both high
and held low. For ``snoop_tracker`` it is from two cycles before to three
after the line's R handshake, with the beat also held at the pins. For
``hot_line`` it is around the locked AR and the locked R handshake, in the
grant cycle of the locked line, and around the cycle in which a write's B
reaches the B input register.


What the models leave out
-------------------------

Both models have one port, two lines and one tracker. The second port, the
other trackers and the other 30 table entries repeat the same logic for other
addresses and are left out. The lane credits are left out, because two entries
can never use up a lane's six or more line slots, and so are resets, the
AXI4-Lite registers and the counters. The re-read bound of three is checked only where the table
has an entry for every line, because a full table discards beats without a
limit for as long as the lane holds its entries.

The cycle model also leaves out fills, errors and the fill arbiter. It joins
``AWREADY`` and ``WREADY`` into one handshake, performs each write at that
handshake, and returns one B per cycle after a fixed latency. The message model
covers fills, errors and separate AW and W handshakes, but not the timing of
the spine's registers.


Runs
----

Every run below passes: the first group finds no error, and each run of the
second group finds the counterexample that it expects.

.. list-table::
   :header-rows: 1
   :widths: 44 30 14 12

   * - run
     - result
     - states
     - time (s)
   * - message model, as specified
     - no error
     - 3,999,037
     - 68
   * - cycle model, B latency 2
     - no error
     - 207,797
     - 15
   * - cycle model, B latency 0
     - no error
     - 164,973
     - 12
   * - cycle model, B latency 3
     - no error
     - 230,745
     - 17
   * - cycle model, one pending-write slot
     - no error
     - 182,845
     - 13
   * - cycle model, one table entry
     - no error
     - 79,878
     - 6
   * - message model, each of 8 removals
     - expected counterexample
     - 55,292 to 1,225,082
     - 0 to 5
   * - cycle model, each of 8 removals
     - expected counterexample
     - 2,642 to 65,670
     - 0 to 1
