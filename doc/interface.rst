Jawor-VCR interface
===================

Jawor-VCR is seen by four neighbours: rename on the north edge, the branch
unit and the reorder buffer (ROB) on the south edge, and the control bus on
the west edge. Every port is synchronous to ``clk`` except the AXI4-Lite
ports, which are synchronous to ``aclk``. This document gives what each
neighbour sees at the ports and in the control registers, cycle by cycle,
and is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1111 ns (900 MHz) in ``func``, 10 ns in ``shift``.
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block. Every
       rising edge of ``aclk`` lies within 20 ps of a rising edge of
       ``clk`` at the block's pins, either way.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous at the port.
   * - ``aresetn``
     - in
     - Reset of the ``aclk`` domain, active low, asynchronous at the port.

Each reset passes through a two-flop synchronizer in its own domain, and the
synchronized reset is applied synchronously to every register of that domain.
No register has an asynchronous set or reset. The synchronized ``clk`` reset
passes two more ``clk`` flops before it reaches the ``clk`` registers, so
that the AXI4-Lite slave sees it two core cycles ahead.

``rst_n`` is sampled at rising edges of ``clk``. The ``clk`` registers are
held in reset from the fourth edge at which ``rst_n`` is sampled low, and
leave it at the fourth edge at which it is sampled high: ``br_ready``,
``rob_ready`` and ``rn_ready`` fall at the first of these edges and
``br_ready`` and ``rob_ready`` rise at the second. ``aresetn`` is sampled at
rising edges of ``aclk``, and the slave is held in reset from the second
edge at which it is sampled low to the second at which it is sampled high.

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``aresetn`` for
at least 4 ``aclk`` cycles. These lengths cover the synchronizer stages and
give the other domain at least one of its own cycles in which to see the
reset, so that the handshakes between the domains are cleared.

A reset of the ``clk`` domain alone:

* clears the maps to their reset values, the free lists, the checkpoint pool,
  every recovery in progress, the event counters and the error register;
* holds ``rn_ready``, every offer valid bit, ``rs_valid``, ``br_ready`` and
  ``rob_ready`` low while it lasts;
* is seen by the AXI4-Lite slave at ``aclk`` edges from the second ``clk``
  edge at which ``rst_n`` is sampled low. The slave grants no request at an
  ``aclk`` edge after that edge until the edge at which the ``clk``
  registers leave the reset, and ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` are high only in the ``aclk`` cycle that follows a
  grant, at whose end the transfer is accepted. The ready outputs are
  therefore low in every ``aclk`` cycle in which the ``clk`` domain is in
  reset. A transfer granted before the slave sees the reset is accepted by
  the edge at which the reset reaches the ``clk`` registers, and a read
  returns the register values from before the reset. A request that waits
  through the reset is granted at the first ``aclk`` edge at or after the
  one at which ``br_ready`` rises. The reset leaves the ``aclk`` domain
  otherwise unchanged.

A reset of the ``aclk`` domain alone:

* returns the AXI4-Lite slave to idle and drops any transfer in progress
  without a response;
* holds ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` low while it lasts;
* leaves every ``clk`` register unchanged, the counters and the error
  register included, and does not disturb the rename, branch and ROB links.

No port accepts a transfer while the logic behind it is in reset. The first
cycle after a reset has left the registers of its domain is an ordinary
cycle: a transfer offered in it is accepted as in any other.

Reset values of the maps
~~~~~~~~~~~~~~~~~~~~~~~~

After reset, thread ``t`` maps vector register ``r`` to ``t*32+r``, predicate
register ``r`` to ``t*16+r`` and configuration register ``r`` to ``t*4+r``.
Every other physical register is free: 192 vector, 64 predicate and 8
configuration registers. No checkpoint is live.

Rename link (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rn_valid``
     - in
     - 1
     - A rename group is presented.
   * - ``rn_thread``
     - in
     - 1
     - Thread of the group.
   * - ``rn_ckpt``
     - in
     - 1
     - Take a checkpoint after the group.
   * - ``rn_vec_valid``
     - in
     - 6
     - Vector destination ``i`` is present.
   * - ``rn_vec_arch``
     - in
     - 30
     - Architectural vector register of destination ``i``, bits
       ``[5i+4:5i]``.
   * - ``rn_pred_valid``
     - in
     - 2
     - Predicate destination ``i`` is present.
   * - ``rn_pred_arch``
     - in
     - 8
     - Architectural predicate register of destination ``i``, bits
       ``[4i+3:4i]``.
   * - ``rn_cfg_valid``
     - in
     - 1
     - The configuration destination is present.
   * - ``rn_cfg_arch``
     - in
     - 2
     - Architectural configuration register.
   * - ``rn_ready``
     - out
     - 2
     - Bit ``t``: a group of thread ``t`` is accepted in this cycle.
   * - ``rn_vec_offer``
     - out
     - 48
     - Physical vector register offered as offer ``n``, bits
       ``[8n+7:8n]``.
   * - ``rn_vec_offer_valid``
     - out
     - 6
     - Offer ``n`` is valid.
   * - ``rn_pred_offer``
     - out
     - 14
     - Physical predicate register offered as offer ``n``, bits
       ``[7n+6:7n]``.
   * - ``rn_pred_offer_valid``
     - out
     - 2
     - Offer ``n`` is valid.
   * - ``rn_cfg_offer``
     - out
     - 4
     - Physical configuration register offered.
   * - ``rn_cfg_offer_valid``
     - out
     - 2
     - Bit ``t``: the configuration offer is valid for thread ``t``.
   * - ``rn_slot_offer``
     - out
     - 7
     - Checkpoint slot offered.
   * - ``rn_slot_offer_valid``
     - out
     - 2
     - Bit ``t``: the slot offer is valid for thread ``t``.

Offers
~~~~~~

Offers are driven from registers and change only at a rising edge of
``clk``. Vector and predicate offer valid bits are thermometer coded: offer
``n`` is valid only if every lower offer is valid. An offered register is
held by the unit: it is not in the free vector and is not offered twice, and
it stays offered until a group takes it. The ``n``-th present destination of a class, counting
from destination 0, takes offer ``n`` of that class, so a group with vector
destinations 1, 2 and 4 present takes vector offers 0, 1 and 2. The
configuration destination takes the configuration offer and a checkpoint
takes the slot offer. Every offer is valid in the first cycle after reset.
While a class has a register in the free vector and no group takes from
that class, its lowest invalid offer is valid again within two cycles, and
the slot offer is valid again within one cycle while a slot is free, within
the limits below. A recovery withholds no offer.

The configuration offer is withheld from a thread that already holds 6
configuration registers beyond its 4 architectural ones. The slot offer is
withheld from a thread that holds ``POOL - 8`` live checkpoints, and from
both threads while any map macro has no free row. Either thread can
therefore always obtain 2 configuration registers and 8 checkpoint slots
that the other thread cannot take.

Acceptance
~~~~~~~~~~

A group is accepted in a cycle in which ``rn_valid`` is high and
``rn_ready[rn_thread]`` is high. ``rn_ready[t]`` is low during reset and
while thread ``t`` is in recovery. Outside these, and with no group of
``t`` presented, ``rn_ready[t]`` is high. When ``rn_valid`` is high and
``rn_thread`` is ``t``, ``rn_ready[t]`` is high only if the valid offers of
that cycle cover the group: vector and predicate offer ``i`` valid for every
present destination ``i`` of that class, a valid configuration offer for
``t`` if the configuration destination is present, and a valid slot offer
for ``t`` if ``rn_ckpt`` is high. ``rn_ready`` for the other thread is then
given as if no group were presented.

Coverage is checked by position, because ``rn_ready`` has under 200 ps from
the inputs. Rename should therefore present its destinations packed from
destination 0. A group with a gap (destinations 0 and 5 present, say) needs
offers 0 to 5 valid, although it takes only offers 0 and 1.

``rn_ready`` therefore depends on the inputs of the same cycle. Rename must
not make ``rn_valid`` or the group depend on ``rn_ready`` in the same cycle.

A group that is not accepted is not held by the link. Rename may present it
again, present another group of either thread, or withdraw it in the next
cycle. After a mispredict of thread ``t``, rename discards every group of
``t`` that it has not seen accepted; such a group is on the wrong path.

An accepted group takes its registers and slot, updates the thread's map in
destination order (a later destination wins over an earlier one for the
same architectural register), and, if ``rn_ckpt`` is high, takes a
checkpoint of the map as it stands after the whole group. A group takes a
checkpoint at most once, at its end.

Restore bus (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rs_valid``
     - out
     - 1
     - A restored map is delivered in this cycle.
   * - ``rs_thread``
     - out
     - 1
     - Thread of the restored map.
   * - ``rs_map``
     - out
     - 384
     - The whole map of the thread.

``rs_map`` holds the vector map in bits ``[255:0]`` (architectural register
``r`` in ``[8r+7:8r]``), the predicate map in ``[367:256]`` (register ``r``
in ``[256+7r+6:256+7r]``) and the configuration map in ``[383:368]``
(register ``r`` in ``[368+4r+3:368+4r]``). The bus never back-pressures:
rename must take the map in the cycle in which ``rs_valid`` is high.

Branch link (south edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``br_valid``
     - in
     - 1
     - A resolution is presented.
   * - ``br_thread``
     - in
     - 1
     - Thread of the branch.
   * - ``br_ckpt``
     - in
     - 7
     - Checkpoint slot of the branch.
   * - ``br_mispredict``
     - in
     - 1
     - The branch mispredicted.
   * - ``br_ready``
     - out
     - 1
     - High whenever the ``clk`` domain is out of reset.

A resolution is legal when its slot is below ``POOL``, is live, belongs to
``br_thread``, has not been resolved or mispredicted before, has not been
squashed by an earlier mispredict, and was taken by a group accepted at
least four cycles earlier (a group accepted in cycle ``A`` may be resolved
from cycle ``A+4`` on). A slot taken in the cycle of the resolution is not
yet live. Every other resolution is dropped and flags one error, the first
that applies in this order: ``BR_RANGE``, ``BR_NOT_LIVE`` (squashed slots
included), ``BR_THREAD``, ``BR_RESOLVED``, ``BR_EARLY``. The branch unit must
not present a slot that has been released and taken again since the branch
that it resolves; the unit cannot tell such a resolution from a legal one.

A legal correct resolution marks the slot resolved. A legal mispredict on
slot ``b`` of thread ``t`` starts a recovery of ``t`` at once, whatever
else is in progress. Because the checks take a cycle, a mispredict that is
dropped can still hold ``rn_ready[t]`` low for up to two cycles after it is
presented.

Checkpoint release
~~~~~~~~~~~~~~~~~~

A thread is releasable in a cycle when it is not in recovery and its oldest
live checkpoint is resolved. At most one checkpoint is released per cycle
by this rule: the releasable thread, or, when both are, the threads in
turn. A released slot is free again, and is offered from the next cycle at
the earliest. The registers allocated after the released checkpoint stay
allocated, because no older checkpoint of the thread can roll them back.

Recovery
~~~~~~~~

Every group of thread ``t`` accepted after the group that took ``b``, up to
and including the cycle of the mispredict, is on the wrong path. Counting
the cycle in which the mispredict is valid at the branch port as cycle 1:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Seen at the ports
   * - 1
     - ``br_valid`` and ``br_mispredict`` high. A group of thread ``t`` may
       still be accepted, and is on the wrong path.
   * - 2
     - ``rn_ready[t]`` low.
   * - 6
     - ``rs_valid`` high, ``rs_thread`` = ``t``, ``rs_map`` = the map that
       slot ``b`` recorded.
   * - 7 or later
     - ``rn_ready[t]`` may rise, once every restore of ``t`` has been
       delivered and its walk has merged its last checkpoint.

The registers granted to ``t`` on the wrong path return to the free lists,
the slots younger than ``b`` are released, and slot ``b`` stays live as the
youngest checkpoint of ``t``, resolved, with nothing allocated after it.
The walk returns one checkpoint's registers per cycle, so it lasts one
cycle more than the number of checkpoints younger than ``b``, and longer
when the other thread's walk or a restore is using the shared resources.
The walk starts in cycle 4 and merges nothing in a cycle that follows a
mispredict at the branch port (of either thread, dropped ones included) or
in which the other thread's earlier walk holds the merge input. With ``n``
checkpoints younger than ``b`` and ``h`` such cycles during the walk,
``rn_ready[t]`` rises in cycle ``n + 5 + h`` or in cycle 7, whichever is
later. The registers of a checkpoint that the walk merges in cycle ``w``
join the free list at the end of cycle ``w + 2``, so those of the last one
join it at the end of the cycle after ``rn_ready[t]`` rises at the latest.
The other thread is not stalled by the recovery.

A legal mispredict on an older slot of a thread that is already in recovery
starts another restore, delivered five cycles after it, and extends the walk
down to the new slot. A walk that a nested mispredict extends keeps the
merge input until it ends. Resolutions of slots older than the walk's end
are legal during a walk; the slots are released once the recovery has ended.

ROB link (south edge)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rob_valid``
     - in
     - 1
     - A group of releases is presented.
   * - ``rob_thread``
     - in
     - 1
     - Thread whose instructions retired.
   * - ``rob_vec_valid``
     - in
     - 6
     - Vector release ``i`` is present.
   * - ``rob_vec_id``
     - in
     - 48
     - Physical vector register of release ``i``, bits ``[8i+7:8i]``.
   * - ``rob_pred_valid``
     - in
     - 2
     - Predicate release ``i`` is present.
   * - ``rob_pred_id``
     - in
     - 14
     - Physical predicate register of release ``i``, bits ``[7i+6:7i]``.
   * - ``rob_cfg_valid``
     - in
     - 1
     - The configuration release is present.
   * - ``rob_cfg_id``
     - in
     - 4
     - Physical configuration register released.
   * - ``rob_ready``
     - out
     - 1
     - High whenever the ``clk`` domain is out of reset.

A group presented in cycle ``R`` is checked and its legal releases join the
free list at the end of cycle ``R+1``. A released register can be offered
from cycle ``R+2`` on. The configuration release lowers the count of
configuration registers held by ``rob_thread``. The ROB releases only the
previous mapping of a destination of a retired group, and a group retires
only once every older checkpoint of its thread is resolved.

A release is dropped and flags an error when its register is free, is
offered or held as a bank candidate, was released by an accepted release of
the previous cycle's group, or is named by a lower-numbered release of the
same group and class. A predicate release of register 96 or above is dropped
and flags ``ROB_RANGE``. The other releases of the group are not affected.

Control registers (west edge)
-----------------------------

The AXI4-Lite slave has the usual ports: ``s_axi_awaddr[11:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. It serves one transfer at a time. Every output comes from
an ``aclk`` register. A request is granted at an ``aclk`` edge at which it
is valid and the slave is idle, its ready outputs are high in the next
``aclk`` cycle, and it is accepted at the end of that cycle, where a read
samples its register and the response becomes valid. A write address and
its data are accepted together, in a cycle in which both are valid. When a read
and a write are both waiting, the write is served first, and a read served
after a write's response sees the write's effect. A write is waiting once
both its address and its data are valid, and until then a read is served
first. Every response is OKAY.
Addresses are byte addresses of 32-bit registers; bits 1 and 0 are ignored.
Unmapped addresses read as 0 and ignore writes, as do the read-only
registers. Bits outside the fields read as 0. ``s_axi_wstrb`` is ignored.

All registers that the core's operation can change live in the ``clk``
domain, so counters count every core cycle and a reset of the ``aclk``
domain alone leaves them unchanged.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x56435201.
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[7:0]`` POOL.
   * - 0x010
     - ``FREE``
     - RO
     - ``[8:0]`` free vector registers, ``[22:16]`` free predicate
       registers, ``[28:24]`` free configuration registers.
   * - 0x014
     - ``LIVE``
     - RO
     - ``[7:0]`` live checkpoints of thread 0, ``[23:16]`` of thread 1.
   * - 0x018
     - ``STATUS``
     - RO
     - ``[1:0]`` thread in recovery. Bit ``t`` is high exactly while a
       mispredict or a recovery holds ``rn_ready[t]`` low, the cycle after a
       dropped mispredict included.
   * - 0x020
     - ``ERROR``
     - RW1C
     - Sticky error flags, below.
   * - 0x040
     - ``GROUPS``
     - RO
     - Rename groups accepted.
   * - 0x044
     - ``CHECKPOINTS``
     - RO
     - Checkpoints taken.
   * - 0x048
     - ``RESOLVES``
     - RO
     - Legal correct resolutions.
   * - 0x04C
     - ``MISPREDICTS``
     - RO
     - Legal mispredicts.
   * - 0x050
     - ``RELEASES``
     - RO
     - Checkpoints released, in order or by a walk.
   * - 0x054
     - ``RETIRED``
     - RO
     - Registers released by the ROB and accepted.

The counters are 32 bits wide, wrap, and are cleared only by the ``clk``
reset. A free count counts every register of its class that no thread holds:
registers in the free vector, bank candidates and offered registers. It
leaves out registers released by the ROB that have not yet joined the free
list, and wrong-path registers that the walk has not yet returned. The
counts are exact once the unit has been idle (no group, resolution, release
or walk) for four cycles; in traffic they may lag by up to three cycles. A
read samples its register at the ``aclk`` edge at which ``s_axi_rvalid``
rises. ``LIVE`` and ``STATUS`` show the core cycle that ends at that edge,
and the counters and ``ERROR`` may lag their events by up to three core
cycles.

Error flags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``BR_RANGE``
     - A resolution of a slot of ``POOL`` or above.
   * - 1
     - ``BR_NOT_LIVE``
     - A resolution of a slot that is not live or has been squashed.
   * - 2
     - ``BR_THREAD``
     - A resolution of a live slot of the other thread.
   * - 3
     - ``BR_RESOLVED``
     - A resolution of a slot already resolved or mispredicted.
   * - 4
     - ``BR_EARLY``
     - A resolution within three cycles of the group that took the slot.
   * - 5
     - ``ROB_VEC``
     - A dropped vector release.
   * - 6
     - ``ROB_PRED``
     - A dropped predicate release below 96.
   * - 7
     - ``ROB_CFG``
     - A dropped configuration release.
   * - 8
     - ``ROB_RANGE``
     - A predicate release of 96 or above.

A flag is set in the cycle after the offending transfer is registered and
stays set until a write of 1 to its bit clears it. A write to ``ERROR``
clears in the first core cycle in which its response is valid. A flag that
is set in the cycle in which it is cleared stays set.

Same-cycle outcomes
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A register released by the ROB and offered in the same cycle
     - Cannot happen for a legal release: an offered register is held by
       the unit, so the release is dropped and flagged.
   * - A slot resolved correctly in the cycle in which it would be released
     - The resolution is registered first; the slot can be released from the
       next cycle on.
   * - A checkpoint taken while its thread's previous checkpoint is released
     - The new checkpoint writes all six map slices, and its predecessor's
       epoch is not written.
   * - A mispredict of thread ``t`` and an accepted group of ``t`` in one
       cycle
     - The group is on the wrong path and is rolled back by the recovery.
   * - A mispredict during a walk of the same thread
     - Older slot: another restore and a longer walk. The walk's own slot or
       a squashed slot: dropped and flagged.
   * - A mispredict during a walk of the other thread
     - Its restore goes ahead at once; the walks share the merge input in
       the order of their mispredicts. A walk that a nested mispredict
       extends keeps the merge input until it ends.
   * - An epoch write and a walk read of the same row
     - The write lands first.
   * - An AXI write and read of the same register
     - The write is served first.
   * - A ``clk`` reset sampled at ``rst_n`` in the ``aclk`` cycle of an AXI
       request
     - A request granted before the slave sees the reset is accepted before
       the reset reaches the ``clk`` registers and completes with its
       response. One seen later waits until the reset has ended (section
       Clocks and resets).
   * - An error flag set and cleared in one cycle
     - The flag stays set.
   * - A configuration offer or slot offer wanted by both threads
     - Only one group is presented per cycle, so the presented thread
       takes it.

Scan (east edge)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, held at 1 by the tester while the chains shift and
       at 0 in ``func``. Its change between the last shift edge and the
       capture edge is timed in ``shift`` (*Jawor-VCR integration notes*,
       section Port budgets).
   * - ``scan_in``
     - in
     - 40
     - Chain inputs.
   * - ``scan_out``
     - out
     - 40
     - Chain outputs, driven low in the RTL and rewired by scan insertion.

Every flop is on a chain of at most 400 flops, and the ``clk`` and ``aclk``
flops are on separate chains. ``scan_en`` also opens every clock gate.
