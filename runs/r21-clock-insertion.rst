r21: clock insertion delays of the five designs, and where vcr_lp's came from
==============================================================================

Sign-off's ``clock_latency_ns`` at SS was 250 ps for the ECO and 359 ps for
``vcr_lp`` in run r18, 44% more, which the top's clock tree must balance to
and which adds on-chip variation to every clock path of the level. This run
broke the insertion delay of every handed-off design down by stage and by
class of sink, traced ``vcr_lp``'s added delay to the depth of its tree,
and measured what the clock derate costs at the worst path of each group.
The cause was removed for ``vcr_lp`` in the flow by run r22; the integration
notes give all five designs' insertion delays (*Jawor-VCR integration
notes*, section Clocks).

What ran
--------

- ``make clock-insertion`` at SS and FF, one corner a session, on the
  routed DEF and the flow's extracted parasitics of each layout: the four
  designs of the release run r24 (identical, byte for byte, to those of r19),
  the ``vcr_lp`` layout of r18 (built again at commit 3144d79, with r18's
  sha256) and that of r22. It follows each clock from its port through every
  buffer and gate to the register and macro clock pins, and gives the mean
  arrival of each class of sink (registers behind no gate, behind the gates
  of release 1.0, behind ``vcr_lp``'s new gates, macro clock pins, port
  registers), with the share of it before the first gate, in the gate and
  below it, the buffer levels from the port and the stage delay by depth.
  Each arrival is taken midway between its early and late value, derates
  included, and the mean of each report equals the constraints' own
  ``mean_clock_arrival``.
- ``make clock-derate`` on sign-off runs: ``signoff run signoff/vcr_lp.toml
  --only slack`` of the r18 layout (setup +37.5 ps, hold +7.8 ps, as r18),
  the whole sign-off of r22, and the ECO's sign-off in r24. It times the
  worst path of each group once with the constraints' derates and once with
  the clock paths' derate set to 1.0, data paths still derated.
- ``make clock-insertion-fails`` showed the report failing on a clock that
  reaches no register and on a corner without parasitics.

Insertion delay by design
-------------------------

Mean ``clk`` arrival at the registers, in ps. Levels are the buffers from
the port to a register; gates are the mean arrival at the inputs of the
register clock gates of release 1.0; the first two stages are the root
buffer and the buffer that it drives, with their wires.

.. list-table::
   :header-rows: 1

   * - Design (layout)
     - SS
     - FF
     - levels
     - gates take the clock at SS
     - first two stages at SS
     - root buffer
   * - ECO (r24, as r15)
     - 244.3
     - 148.3
     - 4 to 6
     - 145.6
     - 104.0
     - BUFx16f, fanout 4
   * - ``vcr_compact`` (r24)
     - 285.5
     - 172.5
     - 7 to 10
     - 206.9
     - 69.3
     - BUFx6f
   * - ``vcr_fast`` (r24)
     - 302.0
     - 184.2
     - 7 to 11
     - 217.9
     - 64.5
     - BUFx12f
   * - ``vcr_lp`` (r18)
     - 352.9
     - 214.5
     - 8 to 11
     - 283.9, new gates 317.0
     - 91.5
     - BUFx4
   * - ``vcr_lp`` (r22, release 1.4)
     - 323.8
     - 201.7
     - 6 to 10
     - 254.8, new gates 283.9
     - 98.7
     - BUFx8

The ECO keeps the tree of the frozen design, built on the kit before its
update. ``vcr_compact`` and ``vcr_fast``, laid out from synthesis on the
updated kit, get trees of their own, 41 and 58 ps later than the ECO's at SS
for the same RTL, with chains of buffers that each drive one load (2.4 and 3.2 such
buffers on the mean path to an ungated register of ``vcr_compact`` and
``vcr_fast``, against 1.0 in the ECO). That part is common to every level
on the updated kit.

Where vcr_lp's added delay came from
------------------------------------

``vcr_lp`` (r18) took 51 ps more than ``vcr_fast``, which has the same
outline and the same RTL apart from the level's gates, and 109 ps more than
the ECO:

- The new gates' own stage is not the cause: it takes 24.8 ps at SS, as the
  gates of release 1.0 take 23.3 to 24.1 ps in every design, and the 336 new
  gates drive 14.6 registers each through 0.3 leaf buffers (11.0 ps below
  the gate, against 46.7 ps below the older gates).
- The tree is balanced by depth: the registers behind no gate (1,746 in
  ``vcr_lp``) arrive within 7 ps of the gated ones through 9.8 buffers on
  the mean, against 8.5 and 9.4 buffers and a gate for the two gated
  classes.
- The added delay lies above the gates: the gates of release 1.0 take their
  clock at 283.9 ps against 217.9 in ``vcr_fast`` (+66 ps), the new gates
  at 317.0 ps. The tree reaches 441 register clock gates and 1,746 ungated
  registers spread over the whole core, where ``vcr_fast`` reaches 105
  gates and 6,060 registers, and it did so with one to two buffer levels
  more.
- The first two stages took 27 ps more than in ``vcr_fast``: the tree
  builder put a BUFx4, the smallest buffer of the list, at the root, where
  it drove one BUFx24 65.7 um away (48.5 and 43.1 ps).
- The macro clocks arrive at 319.9 ps, 103.7 ps later than in the ECO, as
  the rest of the tree; their gates take 51.3 ps, sized for slew.

The flow can remove the deeper tree for this level without raising any
figure: run r22 left the BUFx4 out of the level's buffer list, the root
became a BUFx8 and the registers lie 6 to 10 levels from the pin. The mean
fell by 29.1 ps at SS and 12.8 ps at FF, the ``aclk`` tree followed it
(from 360.8 to 324.1 ps, with 13 delay buffers ahead of it instead of 15),
and ``clock_latency_ns`` fell from 359 to 327 ps. The first two stages still
take 98.7 ps, against 64.5 ps in ``vcr_fast``.

What the derate costs
---------------------

Worst slack with the clock paths derated and without, in ps, from
``make clock-derate``:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO (r24)
     - ``vcr_lp`` (r18 layout)
     - ``vcr_lp`` (r22)
   * - setup at SS, with and without (cost)
     - +55.9, +63.3 (7.4)
     - +37.5, +61.2 (23.7)
     - +32.9, +60.9 (28.0)
   * - hold at FF, with and without (cost)
     - +10.4, +13.1 (2.7)
     - +7.8, +14.6 (6.8)
     - +9.0, +14.4 (5.4)
   * - cost at the worst setup path of the branch and ROB inputs
     - 24.1, 24.2
     - 35.3, 35.0
     - 32.7, 32.6
   * - cost at the worst hold path of the branch and ROB inputs
     - 14.5, 14.8
     - 21.5, 21.2
     - 20.2, 20.1

The worst setup path of ``vcr_lp``, a rename input into the vector offers'
valid bits, loses 35.0 ps to the derate in r18 and 32.7 ps in r22; that of
the ECO lies between two registers of the free list and loses 19.4 ps,
with 8.4 ps of reconvergence credit. Without the clock derates the worst
path of each design would be one that the derate hardly touches: the reset
register to ``s_axi_arready`` in ``vcr_lp`` (+61.2 and +60.9 ps) and the
feedthrough to ``rn_ready`` in the ECO (+63.3 ps). The design-wide costs in
the first row are therefore differences between two different paths.

The port input paths pay most: their budgets count from the mean arrival,
and the capture register's clock is derated early over its whole insertion,
so their cost grows with it, about 11% of the insertion delay. Register to
register paths share most of their clock path, and the reconvergence credit
takes the common part back (11.5 to 22.4 ps on the worst paths of the
register and macro groups).

Not checked or weak
-------------------

- The stage delays come from the flow's extraction, not sign-off's; the
  means agree with the hand-off reports within 0.1 ps and with sign-off's
  ``clock_latency_ns`` within 3 ps.
- The first two stages of ``vcr_lp`` stay 34 ps slower than those of
  ``vcr_fast``; a fixed root buffer was not tried.
- The three levels on the updated kit keep 41 to 80 ps more insertion delay
  than the ECO; no change of their trees was tried, since their layouts do
  not change.
