r17: where the ECO's power goes
================================

The power check of the sign-off command was run alone on the kit-update ECO
of release 1.0, as built by the release run r15 at commit 0c9aff7, with its
own output folder (``signoff run signoff/vcr_eco.toml --only power``). It
gave the 81.05 mW of release 1.0 again, and its per-instance table and
activity are identical, byte for byte, to those of r15.
``make power-breakdown`` summed the table by kind and by unit, ``make
activity`` counted the macro clocks and the all-zero epoch writes in the
workload run of the RTL, and ``make power-levers`` computed each lever's
yield from both. The figures and the levers are written into the section
Power recovery vcr_lp of the *Jawor-VCR specification*.

.. code-block:: text

   PASS  power        81.05 mW
   figures: power_mw=81.05
     clock_power_mw            5.576    sequential_power_mw       9.878
     combinational_power_mw    5.188    macro_power_mw           60.408
     internal_power_mw        41.642    switching_power_mw        7.811
     leakage_power_mw          1.597    SRAM allowance           30.000

=====================================  =======  ====================================
Kind                                   mW       Source
=====================================  =======  ====================================
Macro write clocks (12)                23.991   own, Liberty energy x ``wclk`` toggles
Macro read clocks (12)                 4.831    own, Liberty energy x ``rclk`` toggles
Register clock pins (13,629)           8.231    own OpenSTA session, data pins at rest
Clock tree buffers and inverters       5.315    sign-off's table, 1,085 cells
Signal buffers and inverters           3.297    sign-off's table, 13,122 cells
Combinational logic                    1.667    sign-off's table
Register data                          1.643    own, registers less their clock pins
Leakage                                1.597    sign-off's table
Clock gates (129)                      0.253    sign-off's table
Hold buffers (1,575)                   0.187    sign-off's table
Macro data pins and outputs            0.039    own
=====================================  =======  ====================================

The own OpenSTA session reads the netlist, parasitics and activity of the
run and gives the same 51.050 mW as sign-off's table, and its registers
agree with the table's rows to 0.1%. By unit the epoch store takes 20.79
mW, the map store 13.75, the pointer table 4.97, the pool 3.69, the free
list 1.85 and the shadow maps 1.53. Of 2.53 mW that no unit's name carries,
2.10 mW is clock trunk shared by several units.

The workload run of the RTL has 3,140 cycles, the whole run as sign-off's
power takes it. The epoch write clocks run in 89.8% of them and the epoch
read clocks in 30.5%, the map write clocks in 70.2 to 76.7% and the map
read clocks in 2.3%. Sign-off's gate-level activity gives 90.5%, 30.8%, 70.3
to 77.5% and 2.5%. The epoch writes whose 64 bits are all zero are 18.1,
20.0, 24.8, 38.6, 8.3 and 45.3% of the writes of macros 0 to 5.

=================================  ========
Lever                              Yield mW
=================================  ========
Per-slot clock gates               5.20
Skipped all-zero epoch writes      3.18
Skipped walk reads of those rows   1.52
Map write data per dirty slice     0.10
Clock tree, a tenth                0.35
Vt recovery, at most               0.05
Valid gating, at most              0.06
=================================  ========

``make power-breakdown-fails`` showed the breakdown failing, as it must, on
a table with a column left out, a table line cut short, a report without
``clock_power_mw``, a mangled activity line, a missing activity file and a
missing register table, and the counter reader failing on a mangled counter
line.

Not checked: the probe's activity comes from the RTL in the project's
simulator, and its shares differ from sign-off's gate-level run by up to 2
points. The register clock-pin split and the macros' clock split are the
project's own estimates. The enable rates behind the per-slot yield and the
tenth of the tree are assumptions, stated in ``make power-levers``.
