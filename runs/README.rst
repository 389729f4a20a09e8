Runs
====

Each row is a run of the implementation flow at full size that decided something. Slack is in
ns at the slow corner (setup) and at the fast corner (hold), from the router's own timing of the
stage reached; overflow is in global-routing tracks over the reserve; area is that of all placed
cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - `001 <001-first-route.rst>`_
     - routed
     - -0.21
     - -0.49
     - 0.10
     - 1,024
     - 14
     - 2.88
   * - `002 <002-hard-fences.rst>`_
     - global route, failed
     - 0.03
     - 0
     - 0.10
     - 44,373
     - not run
     - 2.88
   * - `003 <003-corridor.rst>`_
     - routed
     - 0.52
     - 0
     - 0.10
     - 0
     - 0
     - 2.88
   * - `004 <004-grid-spreading.rst>`_
     - placed
     - -0.68
     - -5.38
     - -0.29
     - not run
     - not run
     - 2.80
   * - `005 <005-clean-build.rst>`_
     - final, GDS, views
     - 0.64
     - 0
     - 0.067
     - 0
     - 0
     - 2.88
   * - `006 <006-hold-margin.rst>`_
     - final, GDS, views
     - 0.52
     - 0
     - 0.105
     - 0
     - 0
     - 2.89
   * - `007 <007-signoff-s1.rst>`_
     - final, whole sign-off
     - 0.42
     - 0
     - 0.072
     - 0
     - 0
     - 2.87
   * - `008 <008-signoff-s2.rst>`_
     - final, whole sign-off
     - 0.68
     - 0
     - 0.050
     - 0
     - 0
     - 2.87
   * - `009 <009-rtl-check.rst>`_
     - final, rtl check
     - 0.59
     - 0
     - 0.090
     - 0
     - 0
     - 2.87
   * - `010 <010-review-fixes.rst>`_
     - final, timing sign-off
     - 0.80
     - 0
     - 0.111
     - 0
     - 0
     - 2.90
   * - `011 <011-signoff-s3-release.rst>`_
     - final, whole sign-off, clean build, release
     - 0.80
     - 0
     - 0.111
     - 0
     - 0
     - 2.90
   * - `012 <012-retry-extra-drc-corners.rst>`_
     - final, mutants, extra DRC rules, power at corners
     - 0.80
     - 0
     - 0.111
     - 0
     - 0
     - 2.90
   * - `013 <013-clean-build-r2.rst>`_
     - final, whole sign-off, clean build
     - 0.80
     - 0
     - 0.111
     - 0
     - 0
     - 2.90
   * - `014 <014-density-without-fill.rst>`_
     - final, density rules without fill
     - 0.80
     - 0
     - 0.111
     - 0
     - 99 (density only)
     - 2.90
   * - `015 <015-release-1-1.rst>`_
     - final, clean build R3 and release 1.1
     - 0.80
     - 0
     - 0.111
     - 0
     - 0
     - 2.90
   * - `016 <016-spare-cells.rst>`_
     - routed, base with spare cells
     - 1.02
     - 0
     - 0.109
     - 0
     - 0
     - 2.92
   * - `017 <017-eco-sram-scan-hold.rst>`_
     - final, change sram_scan_hold in metal
     - 1.02
     - 0
     - 0.108
     - 0
     - 0
     - 2.92
   * - `018 <018-release-1-2.rst>`_
     - final, clean build R4 and release 1.2
     - 1.02
     - 0
     - 0.108
     - 0
     - 0
     - 2.92
   * - `019 <019-release-1-2-rebuild.rst>`_
     - final, rebuild of release 1.2, views of the change
     - 1.02
     - 0
     - 0.108
     - 0
     - 0
     - 2.92
   * - `020 <020-power-both-clocks.rst>`_
     - final at 160 MHz, power at 130 and 160 MHz
     - 0.075
     - 0
     - 0.054
     - not read
     - 0
     - 2.97
   * - `021 <021-grade-160-closure.rst>`_
     - final at 160 MHz, G1 and G2 of the grade's closure (G2's figures)
     - 0.075
     - 0
     - 0.054
     - 1
     - 0
     - 2.97
   * - `022 <022-clean-build-r5.rst>`_
     - final, clean build R5, 130 MHz signed off, 160 MHz open on mutants
     - 0.075
     - 0
     - 0.054
     - 1
     - 0
     - 2.97
   * - `023 <023-apb-reset-sweep.rst>`_
     - final, clean build R6 (release 1.3), both clocks signed off and released
     - 0.075
     - 0
     - 0.054
     - 1
     - 0
     - 2.97
   * - `024 <024-sweep-in-testbench.rst>`_
     - verification on R6's layout, APB reset sweep inside the testbench
     - 0.075
     - 0
     - 0.054
     - 1
     - 0
     - 2.97
   * - `025 <025-clean-build-r7.rst>`_
     - final, clean build R7 with the renewed lock, both clocks signed off, release 1.4
     - 0.075
     - 0
     - 0.054
     - 1
     - 0
     - 2.97
   * - `026 <026-area-recovery.rst>`_
     - final, area recovery in release 1.4's outline, clean build R8, both clocks signed off, release 1.5
     - 0.019
     - 0
     - 0.071
     - 1
     - 0
     - 2.92
   * - `027 <027-step-record.rst>`_
     - final, step record kept through resets and test mode, clean build R9, both clocks signed off, release 1.6
     - 0.114
     - 0
     - 0.053
     - 3
     - 0
     - 2.92
   * - `028 <028-area-release-1-7.rst>`_
     - final, fanout trees and SRAM clocks earlier in release 1.2's outline, clean build R10, both clocks signed off, release 1.7
     - 0.087
     - 0
     - 0.034
     - 1
     - 0
     - 2.91
