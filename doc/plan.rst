Jawor-VCR specification
=======================

Jawor-VCR is the vector checkpoint and rename-recovery unit of one core of
the wide-vector server processor. It keeps the speculative register maps of
the core's two threads, takes a checkpoint of a thread's maps at a branch,
and restores a thread's whole map after a mispredict. It also owns the free
lists of the vector, predicate and configuration physical registers, grants
registers to rename and takes the releases of the reorder buffer (ROB).

The block is implemented flat in ASAP7 as one level, ``vcr``, at 900 MHz
with about 50,000 cells and twelve ``fakeregfile_128x64`` macros (128 words
of 64 bits, one read and one write port). Because a flat layout of that size
runs in minutes, the block has no hardened partition, and flat timing is the
block's own timing. Ports, registers and cycle-by-cycle behaviour at the
ports are specified in the *Jawor-VCR interface* document, which this
specification does not repeat.

Register classes and maps
-------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Architectural per thread
     - Physical
     - Id bits
     - Map bits per thread
     - Spare after reset
   * - Vector
     - 32
     - 256
     - 8
     - 32 x 8 = 256
     - 256 - 64 = 192
   * - Predicate
     - 16
     - 96
     - 7
     - 16 x 7 = 112
     - 96 - 32 = 64
   * - Configuration
     - 4
     - 16
     - 4
     - 4 x 4 = 16
     - 16 - 8 = 8

A thread's map is therefore 256 + 112 + 16 = 384 bits, and the free list and
every epoch bitmap hold one bit per physical register, 256 + 96 + 16 = 368
bits. The six epoch macros hold an epoch in 6 x 64 = 384 bits, of which 16
are unused. A map row or slot number is 7 bits, for 128 rows or slots. The
map is cut into six 64-bit slices, one per map macro.

.. list-table::
   :header-rows: 1

   * - Slice
     - Contents
     - Bits
   * - V0 to V3
     - Vector registers 8k to 8k+7 (slice Vk)
     - 8 x 8 = 64
   * - PC0
     - Predicate registers 0 to 7, configuration registers 0 and 1
     - 8 x 7 + 2 x 4 = 64
   * - PC1
     - Predicate registers 8 to 15, configuration registers 2 and 3
     - 8 x 7 + 2 x 4 = 64

The reset values of the maps are given in the *Jawor-VCR interface*
document, section Reset values of the maps. They place the architectural
registers of both threads in the low ids, whose low three bits take every
value equally often.

Operation
---------

Rename
~~~~~~

One rename group of one thread is accepted per cycle. It carries up to six
vector, two predicate and one configuration destination and may ask for a
checkpoint after the group. The unit offers six vector, two predicate and
one configuration register and one checkpoint slot from registers, each with
its own valid bit. The configuration and slot offers are valid per thread.
An accepted group updates the thread's shadow map in flops, in destination
order, and sets the dirty bit of every slice that it changes.

The unit, and not rename, checks that the valid offers cover a group. Offers
leave their registers at the clock edge and, with an output budget of 445
ps, reach rename as late as 1111 - 445 = 666 ps into the cycle, while
rename's request is due at the block's pins 445 ps into the cycle. Rename would
therefore decide from the previous cycle's offers, and a bank that ran dry
in between would give a destination an invalid id. ``rn_ready`` for the
presented thread is instead qualified by coverage in the same cycle
(*Jawor-VCR interface*, section Acceptance). This adds one port-to-port path
of 1111 - 445 - 445 - 33 = 188 ps, or about 179 ps after the 5% derate. A
check that compared the count of present destinations with the offer count
took six gates after the input buffer and missed this budget at synthesis by
63 ps, so the check is made by position instead: destination ``i`` needs offer
``i`` valid. Because the offers are thermometer coded, a group packed from
destination 0 is then accepted exactly when it fits, and the check is one
AND-OR level per bit and a ten-input reduction. Its logic is placed beside the
``rn_`` pins.

The link does not hold a group that was not accepted. Rename may present it
again, present another group of either thread, or withdraw it, and after a
mispredict of thread t it discards every group of t that it has not seen
accepted. A group of t that waited while ``rn_ready[t]`` was low could
otherwise be accepted after the recovery onto the restored map, although it
lies on the wrong path.

Reserve
~~~~~~~

Each thread holds at most ``POOL`` - 8 live checkpoints and at most 6 of the
8 spare configuration registers, so that one thread cannot starve the other
of slots or configuration registers. The per-thread counts follow grants,
ROB releases, which carry the thread, and walks.

Free list
~~~~~~~~~

The free list is a 368-bit vector. The vector list is split into eight banks
by the low three bits of the register id, and every bank starts with 24 free
registers. Each bank stages one candidate, which leaves the free vector when
it is staged. The six vector offers are refilled each cycle from the offers
that remain and the eight candidates by a compaction network. With eight
banks for six grants a cycle, two spare banks keep six grants a cycle while
one bank runs dry. The predicate and configuration lists are smaller and
work alike, with two and one offers.

Because the request arrives 445 ps into the cycle, the next offers are
computed from registered state for every possible number of consumed offers
(seven cases for the vector class), and the accepted group only selects
among them. The next free vector is the old one with this cycle's staged
registers cleared, with last cycle's ROB releases set and with one merged
epoch bitmap set. This next state depends on the old state through the bank
pick and forms a one-cycle recurrence (see Pipeline).

Checkpoints
~~~~~~~~~~~

The pool has ``POOL`` slots, 128 planned and 96 to 128 accepted, shared by
both threads. Each thread's live checkpoints are kept in age order. A
checkpoint records, for each of the six map macros, the row that holds its
copy of that slice. A slice that the thread has renamed since its previous
live checkpoint is written to a new row, and the other slices point to the
previous checkpoint's row. A thread with no live checkpoint, or whose
youngest checkpoint is released in the same cycle, writes all six slices.

Map rows come from a 128-row free vector per macro. Rows therefore belong to
runs of checkpoints and not to slots. The slot offer is valid only while
every map macro has a free row. Each slot also keeps six bits that mark the
rows it wrote and six that mark the rows its younger neighbour shares. A
release then frees the released slot's unshared rows from that slot's
pointers alone. The pointer table has two read ports, one for restores and
walks, in which a restore goes first, and one for releases.

Epochs
~~~~~~

The epoch of a checkpoint is the set of registers granted to its thread
after the checkpoint and before the thread's next checkpoint. The open epoch
of each thread is held in a 368-bit accumulator. When the thread takes its
next checkpoint, the accumulator, with this group's grants, is written into
the epoch macros at the row of the previous checkpoint's slot and then
cleared. The write happens only while that previous checkpoint is live and
not released in the same cycle. When a thread's last live checkpoint is
released, its accumulator is cleared, because no live checkpoint can roll
those registers back.

Resolution and release
~~~~~~~~~~~~~~~~~~~~~~

The branch unit reports a thread, a slot and whether the branch
mispredicted, and ``br_ready`` is high whenever the ``clk`` domain is out of
reset. A legal correct resolution marks the slot resolved. A resolution is
checked against range, liveness, thread, earlier resolution and age, in that
order, and the first rule that it breaks is flagged (*Jawor-VCR interface*,
section Branch link). Exactly one flag per dropped resolution lets the
testbench predict the error register. Reuse of a released slot cannot be
told from a legal resolution, and that rule rests on the branch unit.

A resolution is legal only from the fourth cycle after the group that took
the checkpoint. The rule gives the checkpoint's pointers, map rows and
predecessor's epoch row time to be written before a restore or walk reads
them, and those pipelines need no bypass from the checkpoint writes.

A thread is releasable when it is not in recovery and its oldest live
checkpoint is resolved. One checkpoint is released per cycle, from the
releasable thread, or from the threads in turn when both are releasable.
Strict alternation would release a single active thread's checkpoints only
every other cycle. Once that thread held ``POOL`` - 8 live checkpoints, it
could then take only one checkpoint every two cycles. The released
checkpoint's epoch is discarded, because no older checkpoint of the thread
remains to roll back to.

Recovery
~~~~~~~~

A legal mispredict on slot b of thread t restores the map that b recorded.
Every group of t accepted after the group that took b, up to and including
the cycle of the mispredict, is on the wrong path. ``rn_ready[t]`` falls in
the next cycle, driven from the registered ``br_thread``. The map rows of b
are read and delivered on the restore bus in the sixth cycle (see Pipeline),
and the thread's shadow map is loaded from the same data with its dirty bits
cleared. Every mispredict starts its restore at once, and the bound holds
for both threads at any time.

The wrong-path epochs are then merged into the free list youngest first, one
bitmap per cycle. The accumulator goes first, then the epoch rows from the
second-youngest live checkpoint down to b. The youngest checkpoint's epoch
is still in the accumulator, and its row is not read because it holds an
older epoch of whichever thread last used the slot. Each thread has its own
walk state, and the walks share the one merge input in order of acceptance.
The slots younger than b are released during the walk, after their rows have
been read, and no other checkpoint of t is released while t is in recovery.
Slot b stays live and youngest with an empty epoch and is marked resolved
when the walk ends. A mispredict on an older slot of a thread that is still
walking starts another restore and moves the walk's end down to the new
slot. ``rn_ready[t]`` stays low until every restore of t has been delivered
and its walk has ended, because a new checkpoint of t would overwrite the
epoch row of b before the walk reads it.

ROB releases
~~~~~~~~~~~~

The ROB returns up to six vector, two predicate and one configuration
register of one thread per cycle. Releases are registered at the south edge,
checked in the next cycle and set in the free list at its end. A release of
a register that is free, offered, held as a bank candidate, released by the
previous cycle's group or named twice in one group is dropped and flagged.
Candidates and offers are treated as held by this check, because a release
of one of them can only be an error and accepting it would free a register
that is still offered.

The free counts in the ``FREE`` register count candidates and offers as free
(*Jawor-VCR interface*, section Control registers). The number of candidates
depends on the bank state, which the testbench cannot see at the ports, and
only a count that includes them can be checked against the reference model.

Control
~~~~~~~

An AXI4-Lite slave in the ``aclk`` domain gives access to the
identification, status,
event counters and sticky error register. Every register that the core's
operation can change lives in the ``clk`` domain. The counters then count
every core cycle, and a reset of the AXI domain alone leaves them unchanged.
An error that is set in the cycle of its clear stays set, to avoid losing an
event to a clear.

The slave's ready outputs are registered, because AXI4-Lite allows no
combinational path from an input to an output. A request is granted at the
``aclk`` edge at which it is seen with the slave idle, the ``aclk`` domain
out of reset and no ``clk`` reset announced (section Clocks, resets and
modes), a write when its address and data are both valid and otherwise a
read when its address is valid. Its address and data are taken there, and
the transfer is accepted at the next ``aclk`` edge, where a read samples its
register and the response valid rises. A request that finds the slave idle
at the first ``aclk`` edge at which it is valid therefore sees its ready
outputs high in the next ``aclk`` cycle and its response valid from the
edge that ends that cycle.

Units and placement
-------------------

One module per file. Wrappers isolate the macro, the clock gate and the
reset synchronizer, and the RTL instantiates no other library cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Place
   * - ``vcr``
     - Top, port registers
     - At the ports
   * - ``vcr_rename_if``
     - Request registers, offer registers, coverage check, ``rn_ready``
     - North band, middle third
   * - ``vcr_shadow_map``
     - Two 384-bit maps, dirty bits, restore load
     - North band
   * - ``vcr_free_list``
     - Free vectors, banks, offers, release checks, epoch merge, free counts
     - Centre
   * - ``vcr_ckpt_pool``
     - Slots, age order, resolved bits, slot offer, release
     - Centre
   * - ``vcr_ptr_table``
     - ``POOL`` x 6 x 7-bit pointers with a clock gate per row, per-slot row
       bits, map row allocators
     - Centre
   * - ``vcr_map_store``
     - Six map macros, write and read registers
     - North band
   * - ``vcr_epoch_store``
     - Six epoch macros, two accumulators, walk read
     - South band
   * - ``vcr_recovery``
     - Mispredict sequencing, restore pipeline, walk
     - Centre
   * - ``vcr_restore_if``
     - Restore output registers
     - North edge
   * - ``vcr_csr``
     - AXI4-Lite slave and registers
     - West end
   * - ``vcr_sram_1r1w_128x64``, ``vcr_clock_gate``, ``vcr_reset_sync``
     - Wrappers
     - With their users
   * - ``vcr_reset_ahead``
     - The ``clk`` reset's synchronizer and the two flops that delay it
       behind the slave's view of it
     - Not bound to a region

``POOL`` is the only sizing parameter.

Pipeline
--------

Rename cycle
~~~~~~~~~~~~

A group arrives 445 ps into the cycle. Its coverage check drives
``rn_ready`` within the 188 ps port-to-port budget, and its per-class counts
select the next offers, which were prepared from registered state, within
the 633 ps input budget. The shadow map, the dirty bits and the checkpoint
writes follow from the registered group in the next cycles.

Restore
~~~~~~~

Counting the cycle in which the mispredict is first valid at the branch port
as the first, the restore takes six cycles, ports and the macro read
included.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 1
     - BR
     - Mispredict valid at the branch port, captured by registers at the
       south edge.
   * - 2
     - PT
     - Pointer table read, six row addresses registered beside the map
       macros.
   * - 3
     - RA
     - Row addresses reach the macros and are sampled at the end of the
       cycle.
   * - 4
     - RD
     - Macro read (218 ps typical), data into read registers beside the
       macros.
   * - 5
     - RB
     - Read registers to the restore output registers at the north edge.
   * - 6
     - RS
     - Restore bus valid at the rename port.

The restore path has no loop and is split into stages freely. The PT stage
is the widest fan-in of the block (a 128-to-1 selection of 42 bits), and the
RB stage stays short because each map pair drives its own restore pins.

Free-list recurrence
~~~~~~~~~~~~~~~~~~~~

The free vector of cycle N+1 depends on the bank picks made from the free
vector of cycle N. This is a loop-carried dependence of distance one, and
the unit must start a new iteration every cycle to grant six registers a
cycle. The delay of such a loop divided by its distance bounds the
initiation interval from below (Scheduling for Functional Pipelining and
Loop Winding, section 3.2), so the loop, including the per-bank pick and the
clearing of the staged registers, must fit in one cycle. A register between
the pick and the update would either let a bank stage the same register
twice or halve the grant rate. The loop is therefore kept within one cycle
and placed compactly in the centre. A bank restages, and clears a free bit,
only when the refill took its candidate, so the loop holds the free vector,
the candidates and the offer registers. The free counts lie outside it and
are pipelined, which is why they may lag by up to three cycles. The offer
count and the candidate valid bits are registered beside the banks' counts
of the free bits, so that each class's count is that of one cycle, two
cycles behind.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Core clock
     - 1.1111 ns (900 MHz) in ``func``, 10 ns in ``shift``
   * - ``aclk``
     - AXI4-Lite clock
     - 2.2222 ns in ``func``, divided from the core clock outside the
       block and rising with every other ``clk`` edge, 10 ns in ``shift``
   * - ``rst_n``, ``aresetn``
     - Active-low resets
     - A two-flop synchronizer per domain, synchronous resets behind it
   * - ``func``, ``shift``
     - Modes
     - ``scan_en`` held at 0 in ``func``, and free in ``shift``, where its
       own paths are timed

Both clocks come from the core's clock generator. ``aclk`` is an input, and
the AXI ports are timed against it. The two clocks are timed as one
synchronous family with no synchronizer between them. The generator keeps
them within 20 ps of each other at the block's pins, either way, and the
constraints of both modes add this offset to every path between them (see
Timing budget). A signal from ``clk`` to ``aclk`` is held for two core
cycles, so that an ``aclk`` edge samples it, and a one-cycle event from
``aclk`` is taken once in ``clk``.

The minimum reset lengths and the effect of each reset alone are given in
the *Jawor-VCR interface* document, section Clocks and resets. ``rst_n``
must be low for at least 8 ``clk`` cycles and ``aresetn`` for at least 4
``aclk`` cycles, also 8 ``clk`` cycles. ``aresetn`` reaches the ``aclk``
registers at the second ``aclk`` edge that samples it, within three
``aclk`` cycles of the port. Behind its synchronizer the ``clk`` reset passes
two more flops, so that it reaches the ``clk`` registers at the fourth
``clk`` edge that samples it, within five core cycles of the port, two core
cycles after the AXI4-Lite slave sees it. Each release reaches the registers
equally late. The registers therefore see the reset for at least the port
length less one cycle. For ``rst_n`` that is 7 core cycles, which spans
three whole ``aclk`` cycles, enough for the AXI side to see the reset
through a crossing held for two core cycles. For ``aresetn`` it is 3
``aclk`` cycles, in which the core side sees the AXI reset in six core
cycles and clears the request and response flags between the domains. A
synchronous reset clears every pipeline valid bit in one cycle, and no
pipeline sets a longer minimum. Each domain's reset forces its clock gates
open to reach every gated flop.

A reset of ``clk`` alone clears the maps, free lists, pool, recoveries,
counters and errors. No port may accept a transfer while the logic behind
it is in reset, and the ready outputs are registered, so a grant at an
``aclk`` edge commits the slave to accepting at the next one, two core
cycles later. The slave therefore takes the synchronized reset two core
cycles before the ``clk`` registers do, and grants no transfer at an
``aclk`` edge that sees it. The ready outputs are then low in every
``aclk`` cycle in which the ``clk`` domain is in reset. A transfer granted
before the slave sees the reset is accepted before the reset reaches the
``clk`` registers, and like every accepted transfer it gets its response,
as AXI4-Lite requires. A reset of ``aclk`` alone returns the slave to idle
and leaves every ``clk`` register unchanged, and the control bus can be
reset without disturbing the core.

Scan replaces every flop with ``SDFHx1`` (inverting output), with no
asynchronous set or reset anywhere. Chains hold at most 400 flops, clock
domains are chained apart, and ``scan_en`` drives the test enable of every
``ICGx1`` clock gate. No chain ends on the first stage of a synchronizer.

Timing budget
-------------

Each budget is the time left inside the block at the slow corner, the period
less the outside delay and the 33 ps setup uncertainty. A path between
``clk`` and ``aclk`` also loses the 20 ps offset of the two clocks, which
the constraints add to its setup and hold uncertainty, 53 ps and 28 ps in
all. The derated figure divides it by 1.05 for the 5% late derate. Figures
through a macro use its typical-only view with the 10% derate and are
estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Budget (ps)
     - Derated (ps)
   * - ``rn_`` input to register
     - 445 in
     - 1111 - 445 - 33 = 633
     - 603
   * - Register to ``rn_`` output
     - 445 out
     - 1111 - 445 - 33 = 633
     - 603
   * - ``rn_`` input to ``rn_ready``
     - 445 in, 445 out
     - 1111 - 445 - 445 - 33 = 188
     - 179
   * - Register to ``rs_`` output
     - 555 out
     - 1111 - 555 - 33 = 523
     - 498
   * - ``br_`` input to register
     - 610 in
     - 1111 - 610 - 33 = 468
     - 446
   * - Register to ``br_ready``
     - 555 out (half period)
     - 1111 - 555 - 33 = 523
     - 498
   * - ``rob_`` input or output
     - 500
     - 1111 - 500 - 33 = 578
     - 550
   * - ``s_axi_`` input or output, on ``aclk``
     - 890
     - 2222 - 890 - 33 = 1299
     - 1237
   * - Register to register, ``clk``
     - none
     - 1111 - 33 = 1078
     - 1027
   * - Register to register, between ``clk`` and ``aclk``
     - none
     - 1111 - 33 - 20 = 1058
     - 1008
   * - Macro read to read register (estimate)
     - none
     - 1078 - 218 x 1.1 = 838
     - 798
   * - Register to macro input (estimate)
     - none
     - 1078 - 50 setup - 30 early macro clock = 998
     - 950
   * - ``scan_`` input or output in ``shift``
     - 4000
     - 10000 - 4000 - 33 = 5967
     - 5683

The macro asks 50 ps of hold at every corner, and the hold uncertainty adds
8 ps. A flop beside the macro gives about 35 to 45 ps of clock-to-output at
FF, and the macro clock arrives 20 to 30 ps early at both SS and FF (see
Clock tree). At the low end, 0.95 x 35 + 20 = 53.3 ps falls short of the 58
ps, so hold repair buffers the macro inputs that the lead leaves short, and
the records count those buffers. The free-list recurrence and the offer
refill are the critical loops.

Every ``s_axi_`` output is driven from an ``aclk`` register. The ready
outputs and the response valid bits are gated only by the ``aclk`` reset,
itself an ``aclk`` register, and no AXI output depends on an AXI input or
on a ``clk`` register within the cycle, so every ``s_axi_`` path has the
``aclk`` budget. A ``clk`` register that the slave samples, such as a
counter or the ``clk`` reset, can launch on the ``clk`` edge between two
``aclk`` edges, and the next ``aclk`` edge follows 1111 ps later. Its
budget is therefore one core period, that of the row between ``clk`` and
``aclk``. No exception covers it, and the timing of both clocks as one
family holds it to that budget.

In ``shift`` the constraints leave ``scan_en`` free. Its paths to the SE pin
of every scan flop and the test enable of every clock gate are timed
against its 4000 ps budget, the last row, so that it settles between the
last shift edge and the capture edge, and the flow repairs their hold.
``func`` holds ``scan_en`` at 0.

Sizes
-----

Flops
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Flops
   * - ``vcr_ptr_table``
     - 128 x 6 x 7 pointers, 128 x 12 per-slot row bits, 6 x 128 row
       allocators
     - 5,376 + 1,536 + 768 = 7,680
   * - ``vcr_ckpt_pool``
     - 128 slots of about 14 bits (age link, live, thread, resolved, age)
     - 1,800
   * - ``vcr_shadow_map``
     - 2 x 384
     - 768
   * - ``vcr_epoch_store``
     - 2 x 368 accumulators
     - 736
   * - ``vcr_free_list``
     - 368 free bits, 76 offer bits, bank candidates
     - 480
   * - ``vcr_map_store``, ``vcr_epoch_store``, ``vcr_restore_if``
     - 384 write, 384 map read, 368 epoch read, 386 restore output
     - 1,520
   * - ``vcr``, ``vcr_rename_if``, ``vcr_recovery``, ``vcr_csr``
     - Port registers, walk state, counters, AXI slave
     - 900
   * - Total
     -
     - 13,884

About 13,900 flops are planned, about 100 of them on ``aclk``. The pointer
table, the per-slot bits and the pool scale with ``POOL``, 68 flops a slot.

Cells
~~~~~

The cell estimate below counts each flop as one scan cell and estimates the
logic from the main structures. It is an estimate, and the first synthesis
sets the real figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Main logic
     - Cells (estimate)
   * - ``vcr_ptr_table``
     - Two 128-to-1 read selections of 54 bits, row allocators
     - 15,800
   * - ``vcr_free_list``
     - Bank picks, compaction for seven cases, release checks, counts
     - 9,500
   * - ``vcr_ckpt_pool``
     - Age order, slot offer, resolution checks
     - 5,800
   * - ``vcr_shadow_map``
     - Write decode of nine destinations, restore load
     - 4,300
   * - ``vcr_epoch_store``
     - Grant decode into the accumulators, walk merge
     - 4,100
   * - Other units
     - Macro write and read registers, restore, rename, recovery, control
     - 5,600
   * - Buffers and clock tree
     - Added by placement and the tree
     - 5,000
   * - Total
     -
     - about 50,000

Changing ``POOL`` by one slot moves about 170 cells (68 flops with their
share of the read selections and the pool logic). The accepted range of 96
to 128 moves only about 5,400 cells. A first count far from 50,000 therefore
corrects the planned size, not ``POOL``.

First synthesis count
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the whole RTL at ``POOL`` = 128 gave 62,546 cells, of
which 16,082 were registers, about 25% above the planned 50,000 cells and
3,000 registers above the planned 12,900. Each slot costs about 240 cells,
more than estimated above, mostly in the pointer table and the pool's age
order links. ``POOL`` = 96, the lowest accepted value, gives 55,266 cells
and 13,554 registers, the nearest to the plan. The planned size is therefore
corrected to about 55,000 cells. At 128 slots the registers would also need
chains of 411 flops on 39 chains, over the limit of 400.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at ``POOL`` = 128
     - 62,546
   * - Registers at ``POOL`` = 128
     - 16,082
   * - Cell area at ``POOL`` = 128
     - 11,838 um2 (synthesis estimate)
   * - Cells at ``POOL`` = 96
     - 55,266
   * - Registers at ``POOL`` = 96
     - 13,554
   * - ``POOL`` setting
     - 96
   * - Reason
     - Nearest to the planned cell count in the accepted range, and chains
       of at most 346 flops

Core and die
~~~~~~~~~~~~

The core is sized for 52% utilization with the macros counted. The twelve
macros take 12 x 8.36 x 33.6 = 3,371 um2. With the planned 8,000 um2 of
cells, the core is (8,000 + 3,371) / 0.52 = 21,870 um2. The die is a 4:1
rectangle with its long edges north and south and an even margin of 2.16 um
(eight rows) around the core. A die of 306.6 um by 76.7 um then holds a core
of about 302.3 um by 72.4 um (268 rows of 0.27 um).

The 8,000 um2 is a low estimate. The 13,900 scan flops alone (``SDFHx1``, 1.35 um by 0.27 um) take
13,900 x 0.3645 = 5,070 um2, which leaves 0.081 um2 for each of the other 36,000
cells. At 0.1 um2 a logic cell the cells take about 8,700 um2 and the core
about 23,200 um2. The outline is derived again from the first synthesis's cell area.

At ``POOL`` = 96 the flow sizes the core from the synthesized netlist at
52%: the core is 306.72 um by 73.44 um (22,526 um2) and the die 311.04 um by
77.76 um, with the 2.16 um margin. After placement the utilization is
about 55%, and 57% after the clock tree, hold repair and routing.

Pins
~~~~

The pin counts follow from the port tables of the *Jawor-VCR interface*
document.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - In
     - Out
     - Pins
   * - North
     - ``rn_``, ``rs_``
     - 52
     - 87 + 386
     - 525
   * - South
     - ``br_``, ``rob_``, ``clk``, ``rst_n``
     - 10 + 77 + 2
     - 1 + 1
     - 91
   * - West
     - ``s_axi_``, ``aclk``, ``aresetn``
     - 65 + 2
     - 41
     - 108
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 41
     - 40
     - 81
   * - Total
     -
     - 249
     - 556
     - 805

North and south pins are on M5 (0.048 um pitch) and west and east pins on M4
(0.048 um pitch). The 64 restore bits of one map macro, at three M5 tracks
(0.144 um), take 9.2 um of the 12 um channel beside it. The 139 ``rn_`` pins
take 20 um at the same pitch in the middle third of the north edge.

Scan chains
~~~~~~~~~~~

``K`` is 40, with 39 chains on ``clk`` and one on ``aclk``. The 39 ``clk``
chains hold up to 39 x 400 = 15,600 flops, against about 13,800 planned, an
average of 354 a chain. This leaves 13% for registers that synthesis keeps
beyond the estimate. The about 100 ``aclk`` flops fit in one chain. A shift
at 100 MHz loads the longest chain in 400 cycles, 4 us. If the first
synthesis gives more than 15,600 ``clk`` flops, ``K`` is raised.

The chains are stitched twice. After the first global placement each
domain's flops are cut into horizontal bands of near-even size, and each
chain runs west along the lower half of its band and back east along the
upper half, so that both ends lie near the scan ports on the east edge.
Once the clock tree is built, the chains are stitched again in the same
pattern from whole clock leaves instead of single flops: the leaves of a
domain are sorted by height into ``K`` bands, and a leaf's flops stay
together. A shift hop inside one leaf sees no clock skew and needs no
hold buffer, so only the hops between leaves, about 22 a chain, can need
one. A band over 400 flops hands its last flops to the next band. No chain
ends on the first stage of a synchronizer.

Floorplan
---------

The six map macros stand along the north edge in three back-to-back pairs
(V0 and V1, V2 and V3, PC0 and PC1), and the six epoch macros along the
south edge in three pairs. Each macro is 8.36 um wide and 33.6 um tall,
flush with its core edge, in orientation R0 or MY, so that its M4 pins face
a channel of at least 12 um outside the pair. The north and south pairs are
staggered in x, because two macros in one column would leave 72.4 - 2 x 33.6
= 5.2 um between them.

.. list-table::
   :header-rows: 1

   * - Pairs
     - Edge
     - Centre in x from the west core edge
   * - V0 and V1, V2 and V3, PC0 and PC1
     - North
     - positions 0, 2 and 4 (about 26, 128 and 230 um)
   * - Epoch pairs
     - South
     - positions 1, 3 and 5 (about 77, 179 and 280 um)

The six positions are spread evenly between 26.4 um from each end of the
core, one and a half channels and a macro, so that the end pairs keep a full
channel and room for their pins. North and south pairs take turns, so that no
two macros share a column, and the west end holds one map pair, clear of the
south edge, for the AXI logic.

The north band between the map pairs holds the rename interface, the shadow
maps, the map read registers and the restore output registers. The centre
holds the free list, the pool, the pointer table and the recovery sequencer.
The south band holds the accumulators beside their epoch macros, the walk
merge and the branch and ROB registers. The AXI logic sits at the west end.

The restore bits of each map pair lie in the channels beside that pair, in
slice order from west to east, and this order is given to the rename
neighbour in the integration notes. The ``rn_`` pins sit in the middle third
of the north edge, and the ``br_``, ``rob_``, ``clk`` and ``rst_n`` pins in
the middle of the south edge between the two inner epoch pairs. Signals use
M1 to M7, and M8 and M9 carry power only.

Power grid
----------

Standard-cell rails are on M1 and M2, with straps on M5 and M6, sparse
straps on M7 and a mesh on M8 and M9, which carry nothing else. The block's
supply pins are on M9. Each macro's M4 supply stripes are tied by M5 straps
over the macro.

The macro's Liberty charges 1.345 pJ on each edge of each of its two clocks,
1.345 x 2 x 0.9 = 2.42 mW per running clock, or 4.84 mW per macro when both
run. Twelve ungated macros would take 58 mW, and 88 mW with the 2.5 mW per
SRAM that sign-off adds. Each macro clock is therefore gated by its own read
or write enable. In the workload a macro writes in most cycles and reads
seldom, and takes about 2.4 + 2.5 = 4.9 mW. The grid beside the long edges
is sized for 5 mW a macro (7.1 mA at 0.7 V). These figures rest on the
typical-only SRAM model and are estimates.

The static drop must stay within 3% of the 0.7 V supply, 21 mV on each rail,
at the typical corner with the workload's power. The block is one flat
level, and the limit is counted from its M9 pins. The drop of the grid above
them belongs to the core's own budget. The 21 mV is shared out as 5 mV in
the M8 and M9 mesh, 8 mV in the M5 to M7 straps and their vias, and 8 mV in
the rails and the via stacks down to them.

Clock tree
----------

The ``clk`` tree starts at the south-centre pin. The gated macro clocks are
sinks of the tree from the start. Each macro clock arrives 20 to 30 ps
before the mean of the flops that feed that port of the macro, at both SS
and FF, which gives the macro inputs their hold. Clock slew at the pins
stays within 60 ps at the typical corner. Port registers are kept within
20 ps of the mean arrival, below the 30 ps that sign-off allows, to leave
room for the kit update.

The tree is built with every macro clock pin 45 ps early at SS. That alone
gives leads of 20 to 54 ps, because the feeding flops of one port sit on a
few leaves whose arrival differs by up to 20 ps from the mean, and because
the lead scales with the corner. A macro clock pin loads its clock gate
heavily, so the gate's size and threshold voltage set most of the macro
clock's delay, and a smaller or slower gate adds more delay at SS than at
FF. Each of the 24 gates drives its macro pin alone, and is sized twice to
the one of 27 sizes and threshold voltages that brings its lead into the
band at both corners, or nearest to it: once on the placed estimate after
the tree, and again on the extracted wires of the routed design, since the
placed estimate of these short nets is coarse. The flow aims 1 ps inside
the band, for the drift of the last routing.

The ``aclk`` tree is small, and buffers at its root bring its mean
insertion delay up to that of ``clk`` at SS. The two trees scale alike
between the corners, so they stay matched at FF too, within about 6 ps at
both corners, which keeps the hold repair of the transfers between the two
small.

Clock gates sit on the macros, the pointer table rows, the shadow maps, the
accumulators, the read registers and the control registers. Each domain's
reset and ``scan_en`` open them.

Margins for the kit update
--------------------------

The late kit update bans every xp33 cell of three or more inputs and every
AOI or OAI cell of six or more inputs, and raises M1 to M7 capacitance by
12%. The ECO must keep at least 85% of the frozen instances on their master
and location, which lets at most 15% change. The frozen design is held to
the margins below.

.. list-table::
   :header-rows: 1

   * - Margin
     - Target
     - Reason
   * - Banned classes
     - Under 8% of instances
     - Each is replaced, and up to 7% is left for displaced neighbours
       and the repair at the raised capacitance.
   * - Room in the rows
     - Placement density at most 0.65
     - A cell averages 8,000 / 50,000 = 0.16 um2, 0.59 um wide, and at a
       density of 0.65 has 0.59 x 0.35 / 0.65 = 0.32 um free beside it,
       the growth from ``NAND3xp33`` (0.27 um) to ``NAND3x1`` (0.594 um).
   * - Setup at M1 to M7 capacitance +12%
     - Met
     - About a third of a full-cycle path is wire load, and 12% of 330 ps
       is about 40 ps.
   * - SLVT share
     - Under 30% of cells
     - The 2 points below the 32% limit, about 1,000 cells, are left for
       the ECO's repair.
   * - Port skew
     - At most 20 ps
     - The 10 ps below sign-off's 30 ps is left for the ECO's tree
       changes.

The SLVT share, the banned-class share and the timing at +12% capacitance
are measured by the project's own scripts.

Kit update ECO
--------------

The ECO starts from the frozen routed database, which ``make`` rebuilds from
the frozen RTL and scripts, and leaves both as they are. Both changes of
the update are derived from the installed kit by script into the ECO's
build folder. The banned list is read from the Liberty of every threshold
voltage, each cell judged by its name's drive and its input pin count: 81
cells of xp33 drive with three inputs or more and 42 AOI or OAI cells of
six inputs or more, 39 of them in both classes, 84 cells in all. The raised RC scales the capacitance
of M1 to M7 by 1.12 in the placement and repair RC and in the extraction
rules, and leaves M8, M9 and every resistance unchanged.

The update stage extracts the frozen layout with the raised rules, replaces
each banned instance by an allowed cell of the same function where the kit
has one, and otherwise by two allowed cells whose function is proved equal
from the Liberty functions. The outer cell keeps the instance's name and
output net, and each instance takes the split that keeps its slowest inputs
off the added stage. Setup at SS and hold at FF are then repaired at the
raised capacitance, only new and resized cells move in the legalization,
and only the nets whose pins changed are routed again before fill. The
frozen design has no xp33 cell of three inputs or more, because synthesis
was kept from them, so the ECO meets only ``AOI322xp5``, which it splits
into ``AND3x1`` and ``AOI221xp5``.

No RTL or test change is needed for the update, so ``eco/`` holds no patch.
The ECO is judged by ``signoff/vcr_eco.toml``, which takes the same locked
limits, gives every corner the raised extraction rules, and holds the ports,
pin shapes, pin order, outline and clock tree to the frozen layout. The
frozen cells kept on their master and place and the banned cells left are
counted by the project's own check from the two layouts.

Derivative vcr_compact
----------------------

``vcr_compact`` is the frozen RTL (``POOL`` = 96) in a 4:1 die of
at most 20,000 um2 with its long edges north and south and the same pins on
the same edges in the same order. It is synthesized and laid out on the updated
kit, so the banned cells are never used and M1 to M7 capacitance is 12%
higher in the RC of synthesis, placement and repair and in extraction.
The outline sets its starting utilization, 67.0% in place of the 52% of
``vcr``, which would need a core of (8,445.9 + 3,370.8) / 0.52 = 22,724
um2, more than the whole die. Every other target, and every script, is that
of ``vcr``. The floorplan is sized by ``DIE_AREA_MAX`` in place of
``CORE_UTILIZATION``, and the floorplan check holds the derivative to its
outline and to a utilization of 62 to 76%.

Outline
~~~~~~~

Synthesis on the updated kit gives 55,835 instances and 8,445.9 um2 of
cells with flops counted as scan flops (8,421.6 um2 in release 1.0), and
the macros take 3,370.8 um2. The margin stays 2.16 um, the least common
multiple of the 0.27 um row and the 0.048 um M4 and M5 pitch, so that a
macro flush with a core edge keeps its M4 pins on tracks. The floorplan
snaps a margin that is not a multiple of 0.27 um to the rows. The core
height is a whole number of eight-row steps of 2.16 um. A 4:1 die of
20,000 um2 is at most sqrt(20,000 / 4) = 70.71 um tall, which leaves 30.7
steps for the core, so the core is 30 steps (64.8 um, 240 rows). The die
is 276.48 um by 69.12 um (19,110.3 um2) and the core 272.16 um by 64.8 um
(17,636.0 um2), and the cells and macros start at 11,816.7 / 17,636.0 =
67.0%, against 52.4% in release 1.0. A core of 31 steps (66.96 um) would
start at 62.8%, but needs a die of 285.12 um by 71.28 um, 20,323 um2.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The pairs are placed as in section Floorplan, their centres (272.16 - 2 x
26.36) / 5 = 43.89 um apart on the 0.432 um grid. North macros span 33.36
um to 66.96 um in y and south macros 2.16 um to 35.76 um. Two macros need
2 x 33.6 = 67.2 um, 2.4 um more than the core, so the rows overlap by 2.4
um and the stagger is required. Release 1.0 had a band of 6.24 um between
the rows, and the centre logic now lies only between the pairs. In the
table x is counted from the west die edge, and the free width is the
gap to the next pair east or to the core edge. A gap of 26.9 um to 27.3 um
holds the facing 12 um channels of a north and a south pair with 2.9 um to
3.3 um to spare.

============  =====  ==================  =======  ==========  ===========  ===============
Pair          Edge   Macros              Centre   Free width  Centre, 1.0  Free width, 1.0
============  =====  ==================  =======  ==========  ===========  ===============
Map V0, V1    north  20.152 to 36.872    28.512   27.344      28.512       34.256
Epoch 0, 1    south  64.216 to 80.936    72.576   26.912      79.488       33.824
Map V2, V3    north  107.848 to 124.568  116.208  27.344      130.032      34.256
Epoch 2, 3    south  151.912 to 168.632  160.272  26.912      181.008      33.824
Map PC0, PC1  north  195.544 to 212.264  203.904  27.344      231.552      34.256
Epoch 4, 5    south  239.608 to 256.328  247.968  17.992      282.528      17.992
============  =====  ==================  =======  ==========  ===========  ===============

Pins and restore bus
~~~~~~~~~~~~~~~~~~~~

Every pin keeps its edge and layer. The 139 rename pins with ``rs_valid``
and ``rs_thread`` share the middle third (92.16 um to 184.32 um) less the
channels of the middle pair and the 0.776 um of PC0's channel that reaches
into it, 3.688 + 46.976 = 50.66 um in two stretches.
The ROB pins end at the west edge of the middle epoch pair, 0.173 um apart
against 0.192 um.

=====  ====  ==========================  ==========================
Edge   Pins  Span, ``vcr_compact`` (um)  Span, release 1.0 (um)
=====  ====  ==========================  ==========================
North  525   8.748 to 223.692 (214.94)   8.748 to 251.340 (242.59)
South  91    136.044 to 151.836 (15.79)  153.324 to 170.604 (17.28)
West   108   19.164 to 49.980 (30.82)    23.484 to 54.300 (30.82)
East   81    7.260 to 61.884 (54.62)     8.172 to 69.612 (61.44)
=====  ====  ==========================  ==========================

Spread evenly over both stretches, as in release 1.0, the 3.69 um stretch
west of the middle pair would take 10 of these 141 pins instead of 13, and
``rn_pred_arch[0:2]`` would move east of 128 restore pins, as they did in
run r10. The pin script therefore splits the rename pins at each map pair
by the order that the integration notes give for release 1.0: 13 pins west
of the middle pair at 0.284 um and 128 east of it at 0.367 um. Every edge
then keeps the order of release 1.0.

Each channel has 12 / 0.048 = 250 M5 tracks, less four or five 0.12 um
supply straps, and carries the 64 restore bits of the macro that faces it,
0.171 um apart on average. The middle and east pairs' pins move west with their
pairs by 13.82 um and 27.65 um. A map macro's read data pins lie in its
lowest 9.1 um, so the read data rise 26.6 um to 35.7 um to the north edge,
as in release 1.0, because the macros stand flush with the north core
edge, and the smaller height does not shorten the bus. On the sign-off
parasitics of run r11 the worst ``rs_map`` path, ``map_q[207]`` to
``rs_map[207]``, has +170.1 ps at SS: 344.3 ps of cells, 3.9 ps of wire
and a launch clock 4.8 ps late against the mean. The cell delay is mostly
the output buffer driving the 5 fF load and its own wire of 12.3 fF, so the
12% rise costs this stage about 20 ps. The worst read register to restore
register path has +601.5 ps.

Grid and static drop
~~~~~~~~~~~~~~~~~~~~

The grid settings are unchanged (M5 and M6 straps at 5.4 um, M7 at 21.6
um, the M8 and M9 mesh at 10.8 um), and the M9 pins have 25 ``VDD`` and 26
``VSS`` straps against 28 and 29. Release 1.0 takes 80.7 mW, 60.4 mW of it in the macros,
and 81.1 mW in its ECO at the raised capacitance with the same drop. The
115.3 mA at 0.7 V is 4.77 mA per 1,000 um2 over its die and 6.03 mA over
19,110.3 um2, 1.266 times as dense. The pins keep their pitch, so the drop
follows the local density, and the 2.12% and 1.50% of release 1.0 scale to
an estimated 2.68% (18.8 mV) on ``VDD`` and 1.90% (13.3 mV) on ``VSS``. The
cells alone draw their power from the core less the macros, 14,265 um2
instead of 19,155 um2, 1.343 times as dense, and at the ECO's 81.1 mW the
``VDD`` drop would scale to an estimated 2.85% (19.9 mV) if its worst point
lay among them, 1.1 mV under the limit. The sign-off run decides. Run r10
measured 2.05% on ``VDD`` and 1.61% on ``VSS``, with the worst point of
both rails at an epoch macro, and run r11 confirms it.

First layout
~~~~~~~~~~~~

The first layout of the derivative is run r10. Slacks are at SS with the
derates, before and after the repair on the first global routes.

======================================  ==============================  ==============================
Figure                                  r10                             Release 1.0
======================================  ==============================  ==============================
Routing resources used                  35.6% (M4 54.2%, M6 49.1%)      29.5% (M4 45.9%, M6 41.2%)
Overflow of the first routes            18,842 tracks on 11,794 edges   16,883 tracks on 10,092 edges
Left after the extra iterations         19 edges, none short of tracks  23 edges, none short of tracks
Tightest area                           121% at (122.0, 35.3) um        122% at (122.0, 65.0) um
Share of the die above 100%             8.6%                            6.1%
Worst setup and hold before the repair  -37.52 ps, -6.37 ps             +2.57 ps, -11.78 ps
Worst setup and hold after the repair   -1.48 ps, +5.74 ps              +20.97 ps, +5.17 ps
======================================  ==============================  ==============================

In both layouts the tightest area lies over the pin edge of a middle map
macro, at the read data pins of V3 in r10 and the write mask pins of V2 in
release 1.0, and no edge is left short of tracks. Before the repair the
worst endpoint is in the free-list loop
(``u_free_list.u_vec.g_bank[6].u_bank.free_q[19]``). The repair resizes
4,181 cells, 2,660 of them to another threshold voltage, and leaves one
path failing, from the ``clk`` reset synchronizer (``u_reset_sync``) to
``s_axi_wready``. Figures through a macro are estimates.

=====================================  ========  ================
Path after the repair                  r10 (ps)  Release 1.0 (ps)
=====================================  ========  ================
Free vector register to free vector    +136.8    +119.4
Any path into the free vector          +59.1     +37.2
``rn_`` input to ``rn_ready``          +11.3     +23.3
Macro read to map read register        +772.9    +725.2
Map read register to restore register  +688.1    +725.3
Restore register to ``rs_map``         +123.1    +172.1
=====================================  ========  ================

Both r10 and r11 routed with no overflow and no router violation, and both
pass sign-off's timing. Sign-off gave r10 +50.5 ps of setup at SS and +6.9
ps of hold at FF. Run r11, with the rename pins split by the release order
and the macro clock gates bounded in slew, gives +22.9 ps and +10.8 ps. Its
worst setup path runs from ``rn_vec_valid[4]`` through the offer selection
into the free vector of vector bank 5, with 445 ps outside the block,
501.4 ps of cells and 32.4 ps of wire. The free-list recurrence itself
(free vector to free vector) is not among the worst paths.

Scan and clock tree
~~~~~~~~~~~~~~~~~~~

``K`` stays 40, with 39 chains on ``clk`` and one on ``aclk``, stitched
again from whole clock leaves after the tree, and in r10 they hold at most
368 flops (371 in release 1.0). Clock slew is held to 55 ps at TT by the
derivative's sign-off configuration, 5 ps inside the 60 ps limit, because
the ECO of release 1.0 reached 59.0 ps. That worst pin was a pointer-table
flop, not a macro clock pin, which the sign-off slew check does not count.
Each macro clock gate is still sized for its slew as well as its lead: a
size whose macro clock pin slews past 55 ps at SS, and so past 55 ps at TT
too, is taken only when no size stays within it, and only then does the
lead decide. In run r11 every macro clock pin slews at most 53.7 ps at SS,
and the worst register clock pin 44.6 ps at TT. The slew bound costs
lead: on the extracted wires of r11 the leads span 17.6 to 42.9 ps, and 12
of the 48 lie outside the 20 to 30 ps band (2 in release 1.0). A lead over
30 ps only adds hold margin at the macro inputs, and the macro inputs keep
several hundred ps of setup, so the band is left as the aim. Port registers
stay within 20 ps of the mean arrival (12.2 ps in r11).

Speed grade vcr_fast
--------------------

``vcr_fast`` is the frozen RTL (``POOL`` = 96) with ``clk`` at 1000
ps at SS. Like the derivative, it is synthesized and laid out on the updated
kit, so the banned cells are never used and M1 to M7 capacitance is 12%
higher in the RC of synthesis, placement and repair and in the extraction of
every corner. Its outline is that of release 1.0, a die of 311.04 um by 77.76
um around a core of 306.72 um by 73.44 um, with the same pins on the same
edges in the same order. The RTL is not changed, because the released
designs must rebuild as they are, and every script is that of ``vcr``. The
level's settings are the make include ``flow/vcr_fast.mk``, which
``LEVEL=vcr_fast`` selects, and ``make fast`` builds it to GDS in
``build/vcr_fast``. The floorplan is sized by ``CORE_HEIGHT`` (34 steps of
eight rows), and the floorplan check holds the level to that height, to a
die of at most 24,190 um2 and to a utilization of 48 to 64%.

========================  ================================  ====================================================
Figure                    ``vcr``                           ``vcr_fast``
========================  ================================  ====================================================
``clk`` in ``func``       1111.1 ps at SS                   1000 ps at SS
``aclk`` in ``func``      2222.2 ps                         2000 ps, still divided by two and synchronous
Uncertainty, derate       33 ps setup, 8 ps hold at FF, 5%  the same, and scan shift still at 100 MHz
SRAM for the static drop  2.5 mW                            2.5 mW x 1000 / 900 = 2.78 mW
Constraints               ``vcr_func.sdc``                  ``vcr_fast_func.sdc``, with ``vcr_shift.sdc``
Sign-off                  ``signoff/vcr.toml``              ``signoff/vcr_fast.toml``, clock slew bar 55 ps
Outline goals             die area                          die area, width 311.0 to 311.1 um, height 77.7 to 77.8 um
========================  ================================  ====================================================

Synthesis at 1000 ps
~~~~~~~~~~~~~~~~~~~~

The synthesis at 1000 ps gives 56,069 cells, 13,629 of them registers, and
8,471.0 um2 of cells with the flops counted as scan flops, which with the
macros start at 52.6% of the core (52.4% in release 1.0). It takes 1,332
more SLVT and 1,358 more LVT cells than the derivative's.

=====================================  ==============  ===============  =============
Synthesis                              ``vcr``         ``vcr_compact``  ``vcr_fast``
=====================================  ==============  ===============  =============
Kit and period                         original, 1111  updated, 1111    updated, 1000
Cell area, flops as scan flops (um2)   8,421.6         8,445.9          8,471.0
SLVT and LVT share of standard cells   8.1%, 11.3%     7.4%, 10.6%      9.7%, 13.0%
Estimate, register to register (ps)    -17.2           -6.7             -31.1
Estimate, ROB releases into free list  -4.8            -6.7             -29.1
Estimate, reset term to ``s_axi_``     -57.1           -59.9            -84.0
=====================================  ==============  ===============  =============

The layout estimate of synthesis lists the four latest paths of each kind
(from a register or port to a register or port), so most groups have no
figure in it, and it is not sign-off. On the derivative it lay
83 ps below sign-off on the ROB releases into the free list and 124 ps below
it on the reset term to the AXI ready outputs (r11: +76.6 and +63.8 ps). It
times a port from the clock at the port, 271 ps ahead of the registers' edge
(``rn_vec_valid[4]`` starts at 401 - 271 = 130 ps), where sign-off takes the
mean register arrival, and its port paths are not compared. At 1000 ps it
loses 22 ps and 24 ps on those two paths against the derivative's estimate,
where a layout carried to the shorter cycle loses 111 ps and 23 ps. With the
derivative's offsets they would keep about +54 ps and +40 ps. Its worst
register path is a bank free count (predicate bank 2).

Budgets
~~~~~~~

Each functional port budget is a share of its clock's period, release 1.0's
budget over its exact period (1/0.9 ns for ``clk``, 2/0.9 ns for ``aclk``)
rounded up to 0.1%. Inside the block a budget is the period less the outside
delay and the 33 ps uncertainty (53 ps between ``clk`` and ``aclk``), less
also the 50 ps setup and 30 ps clock lead at a macro input, and the derated
figure divides it by 1.05. A row that ends at a flop also loses the flop's
setup, about 35 ps for ``SDFHx1`` at SS, and its clock skew, which only the
layout gives. In the table 1111 stands for 1111.1 ps, and the loss is the
difference of the two budgets. A register-to-register path loses the whole
111 ps and a port path its share, and the feedthrough from ``rn_`` to
``rn_ready`` only 23 ps, since both its budgets shrink.

==================================  ========================  ======================  =======  ====
Path                                At 1111 ps                At 1000 ps              Derated  Loss
==================================  ========================  ======================  =======  ====
Register to register                1111 - 33 = 1078          1000 - 33 = 967         921      111
Between ``clk`` and ``aclk``        1111 - 53 = 1058          1000 - 53 = 947         902      111
Macro read to register (estimate)   1078 - 218 x 1.1 = 838    967 - 240 = 727         692      111
Register to macro input (estimate)  1078 - 50 - 30 = 998      967 - 80 = 887          845      111
``rn_`` in or out, 40.1%            1111 - 445 - 33 = 633     1000 - 401 - 33 = 566   539      67
``rs_`` and other ports, 50.0%      1111 - 555 - 33 = 523     1000 - 500 - 33 = 467   445      56
``br_`` in, 54.9%                   1111 - 610 - 33 = 468     1000 - 549 - 33 = 418   398      50
``rob_`` in or out, 45.0%           1111 - 500 - 33 = 578     1000 - 450 - 33 = 517   492      61
``rn_`` to ``rn_ready``             1111 - 890 - 33 = 188     1000 - 802 - 33 = 165   157      23
``s_axi_`` on ``aclk``, 40.1%       2222 - 890 - 33 = 1299    2000 - 802 - 33 = 1165  1110     134
``scan_`` in ``shift``, 4 ns        10000 - 4000 - 33 = 5967  the same                5683     0
==================================  ========================  ======================  =======  ====

Crossings between clk and aclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``aclk`` rises with every other ``clk`` edge (0, 2000, 4000 ps), and the two
are timed as one family with no exception (sections Clocks, resets and modes
and Timing budget). A ``clk`` register captured on ``aclk`` is timed from
the ``clk`` edge between two ``aclk`` edges, and an ``aclk`` launch is
captured by the next ``clk`` edge, so both have one core period, although
the RTL holds a ``clk`` signal for two core cycles before ``aclk`` samples
it. With the 20 ps offset of the two clocks that the constraints add to both
uncertainties, that leaves 947 ps between registers either way. Every
``s_axi_`` output comes from an ``aclk`` register and has the ``aclk``
budget. Hold is checked at the common edge with 28 ps of uncertainty, and
the ``aclk`` tree, matched to ``clk`` within 8 ps (7.9 ps at SS and 6.0 ps
at FF in r06), gives the margin. The worst path of r11's ``aclk`` to ``clk``
group (+171.9 ps) ends at ``scan_out[17]``, whose budget is half the core
period, and loses 56 ps, not 111 ps.

Slack carried to 1000 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst path of each group of r06's record and of four
families that those groups leave out, at SS in ``func``, in ps. The r06 column
is release 1.0 at the kit's capacitance, the +12% column the same parasitics
raised 12% as in its record, and the r11 column the derivative, laid out and
extracted on the updated kit. The rows outside r06's groups were timed the
same way on the sign-off parasitics of both runs, and rows through a macro
are estimates. A carried figure is the slack less the row's loss, as if the
same layout ran at 1000 ps.

===================================  =========  ====  =====  =====  =====  =========  ========
Path                                 Budget     Loss  r06    +12%   r11    From +12%  From r11
===================================  =========  ====  =====  =====  =====  =========  ========
Map read to restore registers        1078, 967  111   713.6  696.1  601.5  585.1      490.5
Restore registers to ``rs_map``      523, 467   56    205.9  189.3  170.1  133.3      114.1
ROB releases into the free vector    1078, 967  111   97.9   72.5   76.6   -38.5      -34.4
Free vector to free vector           1078, 967  111   144.9  128.0  120.6  17.0       9.6
Free vector to bank free counts      1078, 967  111   66.3   56.0   57.9   -55.0      -53.1
Macro outputs into flops             838, 727   111   530.7  512.5  443.2  401.5      332.2
Flops into macro inputs              998, 887   111   399.9  380.8  434.2  269.8      323.2
``rn_`` inputs to ``rn_ready``       188, 165   23    64.4   63.3   60.4   40.3       37.4
``rn_`` inputs into the free vector  633, 566   67    107.4  96.9   22.9   29.9       -44.1
``br_`` inputs                       468, 418   50    236.9  226.2  234.8  176.2      184.8
``rob_`` inputs                      578, 517   61    281.3  261.5  328.9  200.5      267.9
Branch registers to CSR error flags  1078, 967  111   152.1  133.2  70.0   22.2       -41.0
Reset to ``s_axi_`` ready outputs    188, 165   23    73.4   71.9   63.8   48.9       40.8
``aclk`` to ``clk`` registers        1078, 967  111   223.6  177.8  253.1  66.8       142.1
Reset to ``rs_valid``                523, 467   56    215.3  203.9  146.2  147.9      90.2
Reset to the ``rn_`` outputs         633, 566   67    192.1  176.7  160.9  109.7      93.9
===================================  =========  ====  =====  =====  =====  =========  ========

Four families miss when carried. The bank free counts, a ripple of full
adders behind the free vector, miss by 53 to 55 ps, and this path is the
+56.0 ps worst setup of release 1.0 at +12% capacitance. The ``rn_`` inputs
into the vector free vector miss by 44 ps from r11 but keep +29.9 ps from
release 1.0, whose vector banks lay about 50 um west of ``rn_vec_valid``
and not at the west end. The CSR error flags miss by 41 ps from r11 and keep
+22.2 ps from release 1.0, where they lay beside the branch registers and
not 140 um west of them. The ROB releases into the free vector miss by 34 to
39 ps, while the recurrence itself keeps +9.6 to +17.0 ps. Carried over
every endpoint of r11 with its worst path, at least 232 endpoints miss (-3.7
ns in all), 221 of them in the vector free list and the rest in CSR, pointer
table and pool registers, and 155 more keep under 20 ps.

The first layout is therefore expected to miss by about 55 ps at the bank
counts, 45 ps in the ``rn_`` cone and at the CSR error flags, and 40 ps on
the ROB releases unless the faster netlist keeps what its estimate gives it.

Levers
~~~~~~

The levers below are in the order in which their cost rises. At SS an SLVT
cell has 0.62 to 0.69 of the delay of its RVT twin and 0.81 to 0.85 of its
LVT twin (``NAND2xp5``, ``AOI22xp5`` and ``FAx1`` in the kit's Liberty). At
TT it leaks about ten times as much as the LVT twin and a hundred times as
much as the RVT twin (``NAND2xp5``: 6.75, 0.65 and 0.066 nW).

=============  =======================================================  ========================================
Lever          Worth on the failing paths of r11                        Cost and bound
=============  =======================================================  ========================================
SLVT           Bank counts about 230 ps (658 ps in RVT cells), CSR      Leakage and hold, at most 32% of cells
               error flags about 100 ps, ROB releases about 80 ps,      (release 1.0 5.91%, derivative 9.01%)
               ``rn_`` cone about 25 ps (15 of its 17 cells SLVT)
Sizing         Much of the bank counts' 53 ps (245 ps in a flop into    Area, in a core that starts at 52.6%
               9 loads and an ``INVxp33`` into 5)
Placement      Most of the ``rn_`` cone's 32.4 ps of wire and its       Room taken from the pool and the
               61.0 ps RVT ``BUFx2`` into 11.7 fF                       pointer table
Clock arrival  Up to 40 ps on the ROB releases and 20 ps on the         Port-skew limit, the paths that the free
               ``rn_`` cone                                             vector launches, and hold into it
=============  =======================================================  ========================================

SLVT is spent on the failing cones only, the bank counts and the CSR error
flags first, and the whole free list, 9,500 cells in section Sizes, would be
about 14 points of the routed count. The ``rn_`` cone, already SLVT, is
closed by placement. Its worst path in r11 runs about 190 um to vector
bank 5 at the west end. In the release 1.0 outline the column between map
pair V2, V3 and epoch pair 2, 3 (x 138 to 173 um) is free of macros from
edge to edge, over the ROB pins (156 to 171 um) and beside ``rn_vec_valid``
(176 to 179 um), and a placement region there for the vector free list and
its counts brings both pin groups within about 40 um. The clock figures take
the ROB release registers 20 ps early and the free vector with its counts 20
ps late. The offer registers belong to the loop but drive the ``rn_`` offer
outputs, so the port-skew limit keeps them near the mean, and a late free
vector takes its lateness from the leg through a candidate and the refill
into an offer register. The clock lever is therefore confined to moving the
ROB release registers early, and it comes last, because it moves time
between paths that are both short of it.

Hold at FF
~~~~~~~~~~

At FF an SLVT cell has 0.67 to 0.72 of the delay of its RVT twin, so SLVT in
the loops shortens their min paths too. In r06 the worst hold path of the
free list, inside predicate bank 0, has 35.8 ps of cells and +20.1 ps, and
in SLVT it would keep about +10 ps. Release 1.0 needed 1,575 hold buffers
once its chains were stitched by clock leaf (3,339 before), 222 of them at
scan inputs and 11 at macro inputs, and the derivative 1,635, 24 of them at
macro inputs. Hold is repaired at its cause before any buffer is added,
first at the clock arrival (``aclk`` matched to ``clk``, macro clock leads
of 20 to 30 ps, a late free-list clock checked against the paths into it)
and then at the scan order, with the chains stitched from whole clock leaves
so that a shift hop inside a leaf needs no buffer. Buffers take the rest
with the flow's 5 ps margin, and the record counts them by what they drive.

SLVT share and Vt recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SLVT share in every table is the number of SLVT standard-cell instances
of the routed final database over all its standard-cell instances, with
fill, tap cells and macros left out and tie cells counted as logic. The cell
check of the routed DEF (``scripts/check_eco.py``) and the Vt recovery stage
count it that way. The flow's cell report (``scripts/cell_report.py``)
counts the cells of class CORE after detail placement, before the clock
tree, the hold repair and the routed repair. Release 1.1 gave the
derivative's SLVT share as 6.5%, the placed count of the cell report, and
its closing note as 9.0%, the routed count. The README now gives the routed
count for every design: 5.91% for release 1.0 and its ECO (r07), 9.01% for
the derivative (r11). The run records before r13 keep the count that they
name.

=================  ===========================  ===========================
Design             Placed, cell report          Routed, cell check
=================  ===========================  ===========================
Release 1.0 (r08)  5.1% of 62,083 cells         5.91% of 65,735 cells
Derivative (r11)   6.5% of 63,127 cells         9.01% of 67,616 cells
=================  ===========================  ===========================

Only this level runs the Vt recovery stage, after the routed repair. It
tries each SLVT cell at RVT and then at LVT, those with the most setup slack
first. A cell keeps the slower twin only where every path through it keeps
10 ps of setup at SS and 5 ps of hold at FF, and no worst slack of the
design ends below the smaller of its margin and its value before the stage.
Clock tree cells keep their threshold, since the tree and the macro clock
gates were balanced with them. The final database is the recovered one, and
the record gives its routed SLVT share and the leakage at SS, of all cells
and of the standard cells, before and after the stage.

Port skew
~~~~~~~~~

Every skew figure names its measure. The flow's own report gives the
largest offset of a port register's clock arrival from the mean arrival of
its clock at SS and FF, held to 20 ps by the target check, and sign-off
gives ``port_skew_ns`` against its 30 ps limit. Both bound the loop's clock
arrival under Levers.

============================================  ===========  =========  ==========
Port register skew (ps)                       Release 1.0  ECO        Derivative
============================================  ===========  =========  ==========
From the mean arrival, the flow's own report  15.3         17.5       12.2
Sign-off's ``port_skew_ns``                   17.7         20.5       15.0
============================================  ===========  =========  ==========

Static drop
~~~~~~~~~~~

Dynamic power follows the clock, and the SRAM allowance rises with it to
2.78 mW. Release 1.0 took 80.7 mW in r08, of which 49.1 mW internal and
switching power, 1.6 mW leakage and 30.0 mW the allowance of 12 x 2.5 mW,
with 60.4 mW of the whole in the macros. The grid is that of release 1.0,
so the drop is scaled with the power.

======================  ==================  ====================================
Figure                  Release 1.0 (r08)   ``vcr_fast`` at 1.0 GHz (estimate)
======================  ==================  ====================================
Internal and switching  49.1 mW             49.1 x 1000 / 900 = 54.6 mW
Leakage                 1.6 mW              1.6 mW
SRAM allowance          12 x 2.5 = 30.0 mW  12 x 2.78 = 33.4 mW
Total, of it macros     80.7 mW, 60.4 mW    89.5 mW, 67.1 mW
``VDD`` drop            2.12% (14.9 mV)     2.12 x 89.5 / 80.7 = 2.35% (16.5 mV)
``VSS`` drop            1.50% (10.5 mV)     1.50 x 89.5 / 80.7 = 1.66% (11.6 mV)
======================  ==================  ====================================

Both rails stay within the 3% limit (21 mV), ``VDD`` by 4.5 mV. A macro then
takes about 5.6 mW, above the 5 mW that the grid beside the long edges was
sized for, which the scaled drop already includes. The ECO's 81.1 mW at the
raised capacitance scales to the same drop. SLVT leakage does not move it,
since 20 more points, about 13,600 cells at some 7 nW each at TT, add about
0.1 mW. The sign-off run decides.

If 1.0 GHz does not close
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss at 1000 ps is met by three different attempts, each a run with its
record. The first spends SLVT and sizing on the failing cones up to the
limit. The second adds the placement region for the vector free list and
its counts, and places the CSR error flags beside the branch registers. The
third clocks the free list, its counts and the ROB release registers apart
within the port-skew limit. If all three miss, the miss stays listed in
``signoff/pending`` with its best slack and cause, and the limits and the
constraints stay at 1000 ps, since no target is relaxed. Hand-off goes on
from the best routed database at 1000 ps, and the fastest clock that it
meets with every other target is reported as a figure of that database,
with the port budgets taken at their shares of that period. The README then
says that the level is not signed off at 1.0 GHz.

Power recovery vcr_lp
---------------------

``vcr_lp`` is the block of release 1.0 (``POOL`` = 96) at 900 MHz with two
changes to its RTL that cut the power of the workload run. Every target of
``vcr`` holds: the clocks, the uncertainty and the port budgets in
picoseconds, scan, SLVT at most 32%, the static drop at most 3% per rail with
each SRAM at 2.5 mW, and signals on M1 to M7. Like the derivative and the
speed grade it is synthesized and laid out on the updated kit, in the outline
of release 1.0 with the same pins on the same edges in the same order. Its
goal is ``power_mw`` at most 77.0 mW at sign-off, 4.05 mW (5%) below the
81.05 mW of the kit-update ECO. The interface, the outcome of every cycle at
every port and the six-cycle restore do not change.

The released levels rebuild as they are, so the changed units are new files
under ``rtl/lp`` that keep their module names: ``vcr_ckpt_pool``,
``vcr_ptr_table``, ``vcr_epoch_store`` and the top ``vcr``. The top passes
``POOL`` to the epoch store and ``scan_en`` to the pool, whose new clock
gates need their test enable, and is otherwise that of release 1.0.
``designs/vcr_lp.json`` lists the level's files and has no defines. The
level's make include ``flow/vcr_lp.mk``, which ``LEVEL=vcr_lp`` selects,
names that file, and the RTL file list of every step (synthesis, the
equivalence check, the four-state run and the assertion runs) is read from
it. ``design.json`` is not touched. The list is never taken from the
environment, because a make of one level exports its own list to the makes
that it starts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off command's power check was run alone on the ECO of release 1.0
(run r17). It takes the activity of the gate-level workload run, 3,129 cycles
over 3,478 ns, and reports 81.05 mW at TT, of which 30.0 mW is the allowance
of 12 x 2.5 mW that it adds to the SRAMs and that no design change moves.
``make power-breakdown`` sums its per-instance table by kind and by unit.
The split of each macro's power between its clocks is the macro Liberty's
1.345 pJ per clock edge times the toggles of that clock pin in the run's
activity. The register clock pins come from an OpenSTA session of the
project's own on the same netlist, parasitics and activity with every other
register pin at rest. Both are estimates, and every other row is sign-off's.

=====================================  =========  ======================================
Kind                                   mW         Source
=====================================  =========  ======================================
Macro write clocks (12)                23.99      epoch 6 x 2.19, map 1.70 to 1.88 each
Macro read clocks (12)                 4.83       epoch 6 x 0.75, map 6 x 0.06
Register clock pins (13,629)           8.23       own analysis
Clock tree buffers and inverters       5.32       1,085 cells
Signal buffers and inverters           3.30       13,122 cells
Combinational logic                    1.67
Register data                          1.64       registers less their clock pins
Leakage                                1.60       1.55 of it in the macros
Clock gates (129)                      0.25
Hold buffers (1,575)                   0.19
Macro data pins and outputs            0.04
SRAM allowance                         30.00
Total                                  81.05      ``power_mw``
=====================================  =========  ======================================

Sign-off's own groups are ``clock_power_mw`` 5.58, ``sequential_power_mw``
9.88, ``combinational_power_mw`` 5.19, ``macro_power_mw`` 60.41 (with the
allowance), ``internal_power_mw`` 41.64, ``switching_power_mw`` 7.81 and
``leakage_power_mw`` 1.60. By unit, the epoch store takes 20.8 mW, 18.4 of it
in its macros, the map store 13.7 mW, the pointer table 5.0 mW, 2.4 of it in
register clock pins, and the pool 3.7 mW, 2.7 of it in register clock pins.
Every other unit takes under 2 mW.

``make activity`` counts, in a simulation of the same workload run with a
counter bound into every macro wrapper, the cycles in which each macro clock
runs and the epoch writes whose 64 bits are all zero. Over the run's 3,140
cycles the epoch write clocks run in 90% of cycles and their read clocks in
31%, since the run's second phase walks after one mispredict in 16
checkpoints. The map write clocks run in 70 to 77% and their read clocks in
2.5%. The estimates of the plan before measurement, about 2.3 mW in all read
clocks and 2 to 2.5 mW in the macros' data pins, were wrong: the epoch read
clocks alone take 4.5 mW, and sign-off charges the data pins 0.04 mW.

==================  ======  ======  ======  ======  ======  ======
Epoch macro         0       1       2       3       4       5
==================  ======  ======  ======  ======  ======  ======
All-zero writes     18.1%   19.9%   24.8%   38.5%   8.2%    45.1%
All-zero walk rows  26.2%   22.8%   34.0%   66.4%   6.7%    47.3%
==================  ======  ======  ======  ======  ======  ======

Macro 4 holds predicate registers 0 to 63, and macro 5 the other 32
predicate and the 16 configuration registers.

Levers and budget
~~~~~~~~~~~~~~~~~

Each lever's yield was computed from these figures before it was built
(``make power-levers``). A clock gate is taken at 0.44 uW plus 11.4 uW per
unit of its enable's duty, the straight-line fit of the design's 129 gates.

====================================  ========  ============================================================
Lever                                 Yield mW  Basis
====================================  ========  ============================================================
Per-slot clock gates                  5.20      4,224 registers of per-slot state load in every cycle (pool
                                                2,304, pointer table 1,152, row-free bits 768), and about one
                                                slot changes a cycle. Their clock pins and the tree leaves
                                                that feed them, less 240 gates and the gated pins. 3.54 if
                                                the leaves kept switching, 4.61 at twice the enable rates
Skipped all-zero epoch writes         3.18      Each epoch write clock's 2.19 mW times its zero share, less
                                                576 flags behind 96 row gates (0.20)
Skipped walk reads of flagged rows    1.52      Each epoch read clock's 0.75 mW times its zero share at the
                                                walk
Map write data per dirty slice        0.10      Not built
Clock tree, fewer smaller buffers     0.35      A tenth of the tree outside the per-slot leaves, judged by
                                                ``clock_power_mw``
Vt recovery                           0.05      At most, all of the standard cells' leakage. Not a lever
Wide registers gated by their valid   0.06      The valids are high in 61 to 96% of the run. Not built
====================================  ========  ============================================================

The first three are built. Together they are worth about 9.9 mW. The table
leaves out the charge of the 336 new gates' clock pins, 2.19 fF each against
0.48 fF for a scan flop, which the tree drives in every cycle (about 0.4 mW
with their wires and buffers), and their enable logic (about 0.05 mW). It
also charges each gated register the shared next-value bus on its D pin (0.40
mW), which the gated registers do not see, because every field keeps its own
load condition behind the slot's gate. The level is therefore expected at
about 71.6 mW, 5.4 mW inside the goal. With the per-slot gates at their low
bound of 3.54 mW, the skipped writes alone and the gates' own cost, it comes
to about 74.5 mW, so the goal holds without the skipped reads. The three
layouts of the released RTL at 900 MHz took 80.7, 81.05 and 81.0 mW, so the
flow is not counted on. The first layout of the level (run r18) signed off at
72.1 mW with the three levers and no change of the tree. Its second (run
r22), whose clock tree leaves out the smallest buffer, signed off at 71.9 mW.

Zero flags and skipped epoch writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch store keeps a zero flag for each epoch row and epoch macro, 96 x 6
= 576 flags. At every epoch write (``write_enable_q``), macro k is written
only when slice k of the registered write data, 64 bits, holds a one. The
six flags of the written row are set or cleared from the same six zero bits
at the same clock edge as the macro write, so a flag always tells whether
the row's last write of that macro was skipped. The slice of macro 5 above
bit 47 is always zero and counts in its test.

Each row's flags have their own clock gate, enabled by reset or by an epoch
write whose row decodes to that row. They never share the clock gates of the
pointer rows. Those open only when their slot is allocated. The epoch of
slot p is written when its thread takes its next checkpoint, at the end of
the second cycle after it, when p's row gate is closed. Opened by the epoch
write, it would load the pointers of that later allocation into slot p,
which is still live, and a later mispredict on p would restore the wrong
map.

A walk reads epoch macro k of its row only when the row's flag of macro k is
clear. The flags of the row read are registered beside the walk's read stage,
and the merge register takes zeros in place of each flagged macro's read
data, so the merged set is exactly the set that was written. The accumulator
merge is unchanged. An epoch write accepted up to the cycle of a mispredict
lands before the walk reads its row, so a walk reads a row one cycle after
its last write at the earliest, for the flags as for the macro. A reset of
``clk`` clears every flag. A row whose write was skipped and whose slot is
then reused is written again before any walk reads it, because an epoch row
is read only by a walk through a live checkpoint whose epoch was closed.

Per-slot clock gates
~~~~~~~~~~~~~~~~~~~~

Each pool slot's live, resolved, owner, sequence, older and younger fields
and its bit of the free slot vector, and each slot's written and shared row
bits in the pointer table, sit behind one clock gate per slot and unit. Its
enable is the OR of the events that can change the slot's state (allocation,
release, resolution, the younger link, the hand-over of shared rows, a walk
pop) and of reset, so that a synchronous reset reaches every gated flop.
Every field keeps its own load condition behind the gate. The owner, sequence
and older fields load only at the slot's allocation and the younger field
only at the younger link, so a resolution that opens the gate in the cycle in
which another slot is allocated leaves them as they are. The written and
shared bits have their own slot gates, apart from the pointer rows' gates,
for the reason above. Each map row allocator's 128 free-row bits sit behind
eight gates of 16 rows, enabled when a row of the group is freed or taken, or
at reset. ``scan_en`` opens every gate in ``shift``. The next value of each
gated register is held in its own signal, so that an assertion can hold every
gated register to the value that it would have taken ungated.

A resolution opens a slot gate from the registered branch inputs, a release
from the head of the thread through the resolved bit of that slot, a walk
pop from the walk state and the tail, and the younger link from the tail.
The allocation in the pool is decoded in the cycle in which rename presents
its group, so a rename input reaches the pool's slot gates through the
acceptance of the group. The gate's enable is due earlier than the D pin
that it replaces. Its setup at SS is 55 to 67 ps against 24 to 36 ps for a
scan flop, and its clock arrives ahead of its registers' by the gate and any
buffer behind it, 60 to 100 ps, so an enable has about 100 ps less than the
register input had. With the 33 ps uncertainty, a cone from a register into
a gate enable has about 1111 - 33 - 80 - 67 = 931 ps, 885 ps after the 5%
derate, and a cone from a rename input 445 ps less, about 460 ps after the
derate. The deepest are the release (a 96-to-1
select of the resolved bit at the head, the thread choice, then a 96-way
decode) and the pop in the pointer table, which selects the older neighbour
of the popped slot before its decode. Where a cone misses, the enable is
widened to a superset decoded from registered slot numbers alone, and the
field's own load condition keeps the state exact. The resolution term
already opens a slot's gate for every branch report that names the slot,
legal or not, so that the resolution checks stay off the enable. The gates' enable pins are read as a group of their own in the worst paths
of each layout. In the first layout (run r18) the worst of them is the
rename input ``rn_ckpt`` into a pool slot's gate, at +79.7 ps at SS, with 351
ps of cells and the gate's clock 131 ps ahead of the mean register arrival,
and no register cone into a gate comes near it.

Layout, hold and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every script is that of ``vcr``, with the updated kit's banned cells and
raised capacitance as in the derivative and the macro clock gates sized for
slew first (55 ps at SS). The level adds 336 clock gates to the 129 of release 1.0, which the tree
builder takes as gates of the tree. An ``ICGx1`` behind which a pool slot's
24 clock pins hang (11.4 fF before wire) gives about 100 ps of slew at TT,
over the level's 55 ps bar, so the tree buffers or sizes those gates, and the
extra level behind them moves their registers' clock late against ungated
launchers. The record counts the hold buffers by the group that they
serve. Each attempt
is judged at global placement and global route by the worst paths of each
group and by the power of a sign-off run ``--only power`` of its own, since
the flow's estimate lacks the workload's activity. Each change of the tree is
judged by ``clock_power_mw``. The leaf bound of the speed grade is not used
at first, because it cost 365 clock buffers that switch in every cycle, and
is kept only where it removes hold buffers on busy paths. Hold is repaired at
its cause before buffers, and the record counts the hold buffers against the
1,575 of release 1.0. Vt recovery is not counted as a power lever.

If 77.0 mW is not met
~~~~~~~~~~~~~~~~~~~~~

A miss is met by three different attempts, each a change of RTL, tree
structure or flow with its reason from the breakdown of the previous
attempt, and each a run with its record and its own power run. If all three
miss, the lowest figure signed off with every other target met is the
result, the goal stays listed in ``signoff/pending`` with that figure and
what limits it, and the README says so.

Verification of vcr_lp
~~~~~~~~~~~~~~~~~~~~~~

The locked bench, model and assertions run on the level's RTL unchanged,
which keeps every internal name that the bound assertions of the pool and the
pointer table use. The assertions on the new state are bound from a file of
their own and run in ``make LEVEL=vcr_lp bench-assertions``. They hold every
merged set equal to the set written into its row, every skipped write to a
flag set and no macro write, and every gated register of the pool, the
pointer table, the row allocators and the flags to the value that it would
have taken ungated, so that no slot gate holds back a slot's state change.
An epoch macro's read enable must stay low at a walk read of a row whose
flag is set. Cover counters show that the runs reach a reset of each clock
domain alone
in mid-traffic, a mispredict on the youngest checkpoint, a slot reused after
a skipped write, back-to-back checkpoints, a walk one cycle after a write and
the six-cycle restore. Each new assertion is seen to fail once on a damaged
copy of the level's RTL. The scan shift simulation of the level's netlist
shows every slot gate passing the clock in ``shift``. Sign-off's coverage,
mutants and ``rtl`` equivalence run on the level's RTL, and the equivalence
check of the flow proves its placed netlist equal to that RTL.

Verification
------------

A transaction model in SystemVerilog gives the expected offers, acceptances,
restores, free lists, counters and errors. The self-checking testbench is
written from this specification and the *Jawor-VCR interface* document,
independently of the RTL. Every run checks each offer against the model's
free set and each acceptance against the model's coverage, and ends with
``BENCH PASS`` or ``BENCH FAIL``.

The workload sends, every cycle and alternating threads, a group with six
vector and two predicate destinations and a checkpoint, with a configuration
destination in one group of eight. Each destination names an architectural
register drawn at random, repeats allowed, and a refused group is not
presented again. Each checkpoint resolves 16 cycles after it is taken, and
the ROB releases each previous mapping 20 cycles after the grant. This holds
6 x 20 = 120 vector, 2 x 20 = 40 predicate, about 20 / 8 = 3 configuration
registers and 16 slots in flight, within the 192, 64, 8 and ``POOL`` - 8
available, and the design can sustain one group a cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Figure or check
   * - ``test=workload``
     - The workload above, then a phase with one mispredict in 16
       checkpoints on both threads, some during walks
     - ``FIGURE rename_groups_per_cycle`` over the steady phase (at least
       0.95), ``FIGURE restore_cycles`` as the worst count from the
       mispredict at the branch port to the map at the rename port,
       counting both (at most 6), and the activity for power
   * - ``test=single_thread``
     - One thread takes a checkpoint every cycle, with its resolutions held
       back until it holds ``POOL`` - 8 live checkpoints and then given one
       a cycle
     - About one group a cycle at the reserve limit, release rule
   * - ``test=exhaust``
     - Pool, map row and free-list exhaustion of each class, dry banks,
       the per-thread reserve with one thread flooding
     - Coverage, offers withheld and resumed, other class and other thread
       going on
   * - ``test=recovery``
     - Mispredicts on both threads, during a walk, on the youngest and
       oldest checkpoint, same-cycle resolution, release and checkpoint,
       withdrawn groups
     - Restored maps, free lists and pool against the model
   * - ``test=errors``
     - Every dropped resolution and release, each flag set and cleared in
       one cycle
     - Error register, no state change from a dropped transfer
   * - ``test=axi``
     - Every register, read after write, unmapped addresses, write and
       read waiting together
     - Register values and responses
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after
     - Reset values, AXI side unchanged
   * - ``test=reset_axi``
     - ``aresetn`` alone in mid-traffic and mid-transfer, an access in the
       first cycle after
     - ``clk`` registers unchanged
   * - ``test=reset_min``
     - Each reset at its minimum length, alone and together, in each
       ``clk`` cycle of an AXI transfer
     - Reset effects as specified
   * - ``test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - Random traffic on every port
     - Every output against the model

These twelve runs together must take under 40 seconds. The random start
state of the reset runs comes from the sign-off gate-level runs, which start
from three random states and from all ones.

The sign-off command's bench may not reach inside the design, so the
assertions on the inside are bound to the RTL by the project's own target,
which runs all twelve runs with them. They state that every map-row refill
finds a row that is free and held by no checkpoint, that each map macro
keeps at least 31 free rows, that every row is free, a candidate or held,
that every slot index read from a 96-entry array stays below ``POOL``, and
that an epoch is never written to a slot released in the same cycle. Each
assertion is shown firing on a patched copy of the RTL. The eight mutants
that survive sign-off's draw within its bars are each covered by one of
these assertions, which fires on the mutant's state
(``make bench-assertions-fail``).

The project's own scripts cover what the sign-off command does not. They are
the bench with these assertions, a scan shift simulation through every
chain in ``shift`` mode, a short four-state simulation in which no control
output is unknown after reset, the timing report at M1 to M7 capacitance
+12%, the SLVT and banned-class shares, port skew within 20 ps, a check of
the placed design against the floorplan and scan targets (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers), the
pin order of the integration notes against both designs, and the ECO's
cell check against the frozen layout. The same scripts run on the
derivative ``vcr_compact``, whose floorplan check holds it to its own
outline and utilization band, whose pins are held to the order of the
release 1.0 table, and whose routed cells are judged alone for banned
cells and the SLVT share. Its timing report is the extracted one at the
raised capacitance, so it has no separate +12% report.

The sign-off command checks the testbench on the RTL and on both netlists,
coverage and mutants, equivalence, structure and clock-domain crossings,
setup and hold in both modes at SS and FF with extracted parasitics and the
5% derates, port budgets and skew at the port registers, slew, capacitance
and fanout, placement, routing, the power grid, power and static drop, and
DRC and LVS. Its goals hold the rename rate to at least 0.95 groups a cycle,
the restore to at most 6 cycles and the macro area to the twelve macros. CI
runs the testbench with coverage and mutants, the bench with its
assertions, the flow through global placement with its equivalence check,
and the early constraint check on every landing, for the frozen design and
for the derivative.

RTL freeze
----------

The RTL is frozen at commit 22e4a60, on which every design was laid out
again and signed off. A later change to the RTL needs its reason from a
report, a review finding or a failing test, and a new layout of every design
that it touches.
