Runs
====

Each run that decided something has a record beside this table. Slacks are
in ps at the SS corner with the 5% derate and 33 ps setup and 8 ps hold
uncertainty, ideal clocks before the clock tree. Area is standard-cell area
without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS setup
     - TNS setup
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - before f44a25d
     - synthesis
     - -539 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 11,773
     - ``r01-first-synthesis.rst``
   * - r02
     - a1ec782
     - detailed placement
     - +54.7 (aclk), +78.8 (clk)
     - 0
     - -5.5
     - not run
     - not run
     - 8,762
     - ``r02-placement.rst``
   * - r03
     - 43bc114
     - GDS, sign-off without the function group
     - +55.3 (sign-off, func SS)
     - 0
     - +7.2 (sign-off, func FF)
     - 35 edges over derated capacity, none short
     - 181,282 (GDS merge fault)
     - 9,759
     - ``r03-first-route.rst``
   * - r04
     - 54304b7
     - GDS
     - +26.9 (flow, func SS)
     - 0
     - +5.4 (flow, func FF)
     - 29 edges over derated capacity, none short
     - 0 beyond the stock markers
     - 9,520 (with taps)
     - ``r04-gds-and-rtl-fixes.rst``
   * - r05
     - 1157d4a
     - whole sign-off, SIGNOFF PASS
     - +64.5 (sign-off, func SS)
     - 0
     - +5.0 (sign-off, func FF)
     - 29 edges over derated capacity, none short
     - 0 beyond the stock markers
     - 9,426
     - ``r05-signoff.rst``
   * - r06
     - 598d246
     - whole sign-off, SIGNOFF PASS (frozen design)
     - +64.4 (sign-off, func SS)
     - 0
     - +10.6 (sign-off, func FF)
     - 23 edges over derated capacity, none short
     - 0 beyond the stock markers
     - 9,367
     - ``r06-closure.rst``
   * - r07
     - a118946
     - ECO, whole sign-off, SIGNOFF PASS
     - +55.9 (sign-off, func SS, +12% capacitance)
     - 0
     - +10.4 (sign-off, func FF, +12% capacitance)
     - incremental, not reported
     - 0 beyond the stock markers
     - 9,386
     - ``r07-eco.rst``
   * - r08
     - 35fdec9
     - release 1.0, both designs, SIGNOFF PASS with the release bars
     - +64.4 (frozen), +55.9 (ECO, +12% capacitance)
     - 0
     - +10.6 (frozen), +10.4 (ECO)
     - as r06 and r07
     - 0 beyond the stock markers
     - 9,367 (frozen), 9,386 (ECO)
     - ``r08-release.rst``
   * - r09
     - layouts of 35fdec9
     - drc draws by seed on both released layouts
     - not timed
     - not timed
     - not timed
     - not run
     - 0 beyond the stock markers in 198 (frozen) and 194 (ECO) of 256 windows
     - as r08
     - ``r09-drc-coverage.rst``
   * - r10
     - 6891074 without the pin split and the slew bound
     - ``vcr_compact`` to GDS, sign-off without the function group
     - +50.5 (sign-off, func SS, +12% capacitance)
     - 0
     - +6.9 (sign-off, func FF)
     - 19 edges over derated capacity, none short
     - 0 router violations, DRC not run
     - 9,349
     - ``r10-compact-first-layout.rst``
   * - r11
     - 4cfeef4
     - ``vcr_compact``, whole sign-off, SIGNOFF PASS
     - +22.9 (sign-off, func SS, +12% capacitance)
     - 0
     - +10.8 (sign-off, func FF)
     - 50 edges over derated capacity, none short
     - 0 beyond the stock markers
     - 9,444
     - ``r11-compact-signoff.rst``
   * - r12
     - 4cfeef4
     - release 1.1, three designs, SIGNOFF PASS with the release bars
     - +64.4 (frozen), +55.9 (ECO), +22.9 (derivative)
     - 0
     - +10.6 (frozen), +10.4 (ECO), +10.8 (derivative)
     - as r06, r07 and r11
     - 0 beyond the stock markers
     - 9,367 (frozen), 9,386 (ECO), 9,444 (derivative)
     - ``r12-release.rst``
   * - r13
     - a0b480e
     - ``vcr_fast`` to GDS at 1000 ps, sign-off timing, and a whole sign-off run failing only ``record``
     - +12.2 (sign-off, func SS, +12% capacitance)
     - 0
     - +7.3 (sign-off, func FF)
     - 3 edges over the adjusted capacity, all with free tracks
     - 0 beyond the stock markers
     - 9,446
     - ``r13-fast-first-layout.rst``
   * - r14
     - d86dd46
     - ``vcr_fast``, whole sign-off, SIGNOFF PASS at 1000 ps
     - +13.7 (sign-off, func SS, +12% capacitance)
     - 0
     - +7.6 (sign-off, func FF)
     - 1 edge over the adjusted capacity, with free tracks
     - 0 beyond the stock markers
     - 9,437
     - ``r14-fast-signoff.rst``
   * - r15
     - 0c9aff7
     - release 1.2, four designs, SIGNOFF PASS with the release bars
     - +64.4 (frozen), +55.9 (ECO), +22.9 (derivative), +13.7 (speed grade)
     - 0
     - +10.6 (frozen), +10.4 (ECO), +10.8 (derivative), +7.6 (speed grade)
     - as r06, r07, r11 and r14
     - 0 beyond the stock markers
     - 9,367 (frozen), 9,386 (ECO), 9,444 (derivative), 9,437 (speed grade)
     - ``r15-release.rst``
   * - r16
     - layouts of 0c9aff7
     - drc draws by seed on the derivative and the speed grade
     - not timed
     - not timed
     - not timed
     - not run
     - 0 beyond the stock markers in 182 of 196 (derivative) and 233 of 256 (speed grade) windows
     - as r15
     - ``r16-drc-coverage.rst``
   * - r17
     - 0c9aff7 (layout), a1323ea (scripts)
     - power check alone on the ECO, breakdown by kind and unit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r15
     - ``r17-eco-power.rst``
   * - r18
     - 8c5b3a3 (layout), 9a52759 (sign-off)
     - ``vcr_lp`` to GDS, whole sign-off, SIGNOFF PASS at 72.1 mW
     - +37.5 (sign-off, func SS, +12% capacitance)
     - 0
     - +7.8 (sign-off, func FF)
     - 8 edges over the adjusted capacity, all with free tracks
     - 0 beyond the stock markers
     - 9,955
     - ``r18-lp-signoff.rst``
   * - r19
     - c38b975
     - release 1.3, five designs, SIGNOFF PASS with the release bars
     - +64.4 (frozen), +55.9 (ECO), +22.9 (derivative), +13.7 (speed grade), +37.5 (power recovery)
     - 0
     - +10.6 (frozen), +10.4 (ECO), +10.8 (derivative), +7.6 (speed grade), +7.8 (power recovery)
     - as r06, r07, r11, r14 and r18
     - 0 beyond the stock markers
     - 9,367 (frozen), 9,386 (ECO), 9,444 (derivative), 9,437 (speed grade), 9,955 (power recovery)
     - ``r19-release.rst``
   * - r20
     - layouts of 0c9aff7 (as c38b975)
     - drc draws by seed on the frozen design and the ECO
     - not timed
     - not timed
     - not timed
     - not run
     - 0 beyond the stock markers in 230 of 256 windows of each
     - as r19
     - ``r20-drc-coverage.rst``
   * - r21
     - layouts of 3144d79 (as r18) and of r22 and r24
     - clock insertion delays by stage of the five designs, and what the clock derate costs
     - +37.5 (r18 layout), +32.9 (r22), with the clock derates
     - 0
     - +7.8 (r18 layout), +9.0 (r22)
     - as r18 and r22
     - not run
     - as r18 and r22
     - ``r21-clock-insertion.rst``
   * - r22
     - a87e584 (layout), 32d08de (figures recorded)
     - ``vcr_lp`` hold buffers traced, laid out again without the smallest clock buffer, whole sign-off, SIGNOFF PASS at 71.9 mW
     - +32.9 (sign-off, func SS, +12% capacitance)
     - 0
     - +9.0 (sign-off, func FF)
     - 14 edges over the adjusted capacity, all with free tracks
     - 0 beyond the stock markers
     - 9,894
     - ``r22-lp-hold-buffers.rst``
   * - r23
     - layouts of 32d08de (as r19 and r22)
     - drc draws by seed on the frozen design, the ECO and ``vcr_lp``
     - not timed
     - not timed
     - not timed
     - not run
     - 0 beyond the stock markers in 231 of 256 windows of the frozen design and the ECO and 224 of 256 of ``vcr_lp``
     - as r24
     - ``r23-drc-coverage.rst``
   * - r24
     - 32d08de
     - release 1.4, five designs, SIGNOFF PASS with the release bars
     - +64.4 (frozen), +55.9 (ECO), +22.9 (derivative), +13.7 (speed grade), +32.9 (power recovery)
     - 0
     - +10.6 (frozen), +10.4 (ECO), +10.8 (derivative), +7.6 (speed grade), +9.0 (power recovery)
     - as r06, r07, r11, r14 and r22
     - 0 beyond the stock markers
     - 9,367 (frozen), 9,386 (ECO), 9,444 (derivative), 9,437 (speed grade), 9,894 (power recovery)
     - ``r24-release.rst``
   * - r25
     - 3fde540 and a5bd8e7 (RTL), ccae4b4 (bench), 8ea1cc1 (layouts)
     - free counts of one cycle and registered AXI4-Lite readies with their tests, clock offset and ``scan_en`` constraints, first layouts of the five designs judged by sign-off's timing group
     - +47.9 (frozen), +35.6 (ECO), +60.7 (derivative), +12.9 (speed grade), +47.7 (power recovery)
     - 0
     - +11.2 (frozen), +11.3 (ECO), +7.4 (derivative), +7.9 (speed grade), +8.6 (power recovery)
     - not read
     - not run
     - as r26
     - ``r25-free-count-and-axi-ready.rst``
   * - r26
     - ccae4b4, figures recorded with this record
     - five designs rebuilt from a clean checkout, whole sign-off of each, SIGNOFF PASS, without the release bars
     - +47.9 (frozen), +35.6 (ECO), +60.7 (derivative), +12.9 (speed grade), +47.7 (power recovery)
     - 0
     - +11.2 (frozen), +11.3 (ECO), +7.4 (derivative), +7.9 (speed grade), +8.6 (power recovery)
     - not read
     - 0 beyond the stock markers in each sign-off draw
     - 9,421 (frozen), 9,444 (ECO), 9,838 (derivative), 9,399 (speed grade), 9,960 (power recovery)
     - ``r26-signoff.rst``
   * - r27
     - bd5e56c (bench), 22e4a60 (RTL), 8a623ae and 196a81e (flow), 90a381e (sign-off)
     - AXI4-Lite acceptance in a ``clk`` reset mended with its test, five designs laid out again, one ``make signoff`` with SIGNOFF PASS on each, without the release bars
     - +44.4 (frozen), +34.0 (ECO), +49.5 (derivative), +14.5 (speed grade), +47.4 (power recovery)
     - 0
     - +7.6 (frozen), +7.6 (ECO), +10.4 (derivative), +7.0 (speed grade), +4.5 (power recovery)
     - not read
     - 0 beyond the stock markers in every draw
     - 9,435 (frozen), 9,450 (ECO), 9,400 (derivative), 9,829 (speed grade), 10,457 (power recovery)
     - ``r27-reset-ahead-signoff.rst``
