Runs
====

One row per run that decided something. Slack is core_clk at SS with 5% OCV
and the specification's uncertainties, hold is at FF. Placement rows are the
layout tool's estimates before a clock tree. Sign-off rows are sign-off's own
figures, which at the top leave out the paths inside the partition (flat
timing covers them: +19.6 ps setup and +5.6 ps hold in run 12).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01 first synthesis (four engines)
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 83,972 cells
   * - 02 placement (three engines)
     - ``cabac_enh``
     - placement
     - +61.5
     - 0
     - 
     - 0.098
     - 
     - 10,387 die
   * - 02 placement (three engines)
     - ``iwerne_cabac``
     - placement
     - +36.0
     - 0
     - 
     - 0.099
     - 
     - 29,491 die
   * - 03 first route
     - ``cabac_enh``
     - detailed route
     - +35.0
     - 0
     - +9.9
     - 
     - 0
     - 10,387 die
   * - 03 first route
     - ``iwerne_cabac``
     - detailed route
     - +20.2
     - 0
     - +8.2
     - 
     - 0
     - 29,491 die
   * - 05 mutant tests
     - both
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - 06 frozen outline
     - ``cabac_enh``
     - detailed route
     - +33.5
     - 0
     - +10.3
     - 0
     - 0
     - 10,387 die
   * - 06 frozen outline
     - ``iwerne_cabac``
     - detailed route
     - +21.0
     - 0
     - +8.2
     - 0
     - 0
     - 29,502 die
   * - 07 first whole sign-off
     - ``cabac_enh``
     - sign-off
     - +41.0
     - 0
     - +10.1
     - 
     - 0
     - 10,387 die
   * - 07 first whole sign-off
     - ``iwerne_cabac``
     - sign-off
     - +28.7
     - 0
     - +7.7
     - 
     - 0
     - 29,502 die
   * - 08 bridge fix
     - ``iwerne_cabac``
     - detailed route
     - +20.3
     - 0
     - +7.8
     - 0
     - 0
     - 29,502 die
   * - 09 latency monitor
     - both
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - 10 release run
     - ``cabac_enh``
     - sign-off
     - +42.7
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 10 release run
     - ``iwerne_cabac``
     - sign-off
     - +27.4
     - 0
     - +8.0
     - 
     - 0
     - 29,502 die
   * - 11 mutant proofs
     - both
     - proofs
     - 
     - 
     - 
     - 
     - 
     - 
   * - 12 release run, lower core
     - ``cabac_enh``
     - sign-off
     - +42.7
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 12 release run, lower core
     - ``iwerne_cabac``
     - sign-off
     - +34.8
     - 0
     - +5.8
     - 
     - 0
     - 29,041 die
   * - 13 release 1.0.1, partition's own bench
     - ``cabac_enh``
     - release sign-off
     - +42.7
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 14 four-engine first pass
     - ``cabac_enh_x4``
     - whole sign-off, FAIL (mutants)
     - +30.5
     - 0
     - +7.2
     - 0
     - 0
     - 19,748.6 die
   * - 14 four-engine first pass
     - ``iwerne_cabac_x4``
     - whole sign-off, FAIL (mutants, gatesim, levels)
     - +34.7
     - 0
     - +8.4
     - 0
     - 0
     - 40,187.6 die
   * - 15 release 1.1
     - ``cabac_enh``
     - release sign-off
     - +42.7
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 15 release 1.1
     - ``iwerne_cabac``
     - sign-off, OPEN (mutants)
     - +33.5
     - 0
     - +6.5
     - 
     - 0
     - 29,041 die
   * - 15 four-engine top re-laid
     - ``iwerne_cabac_x4``
     - ``--only gatesim,slack,electrical``
     - +32.1
     - 0
     - +9.0
     - 
     - 0
     - 40,187.6 die
   * - 16 faults and measures
     - ``cabac_enh``
     - release sign-off, PASS
     - +48.7
     - 0
     - +7.7
     - 
     - 0
     - 10,387 die
   * - 16 faults and measures
     - ``iwerne_cabac``
     - sign-off, FAIL (levels, then passed ``--only``), OPEN (mutants)
     - +28.9
     - 0
     - +5.4
     - 
     - 0
     - 29,041 die
   * - 16 faults and measures
     - ``cabac_enh_x4``
     - ``--only`` sign-off
     - +29.6
     - 0
     - +5.6
     - 
     - 0
     - 19,749 die
   * - 16 faults and measures
     - ``iwerne_cabac_x4``
     - ``--only`` sign-off
     - +30.2
     - 0
     - +5.8
     - 
     - 0
     - 40,188 die
   * - 17 four-engine signoff
     - ``cabac_enh_x4``
     - detailed route
     - +24.2
     - 0
     - +8.6
     - 0
     - 0
     - 19,748.6 die
   * - 17 four-engine signoff
     - ``iwerne_cabac_x4``
     - detailed route
     - +18.3
     - 0
     - +10.1
     - 0
     - 0
     - 40,187.6 die
   * - 17 four-engine signoff
     - ``iwerne_cabac``
     - whole sign-off, OPEN (mutants)
     - +28.9
     - 0
     - +5.4
     - 
     - 0
     - 29,041 die
   * - 17 four-engine signoff
     - ``cabac_enh_x4``
     - release sign-off, FAIL (mutants, 25 of 30)
     - +35.1
     - 0
     - +2.7
     - 
     - 0
     - 19,748.6 die
   * - 17 four-engine signoff
     - ``iwerne_cabac_x4``
     - whole sign-off, FAIL (levels), OPEN (mutants)
     - +29.5
     - 0
     - +9.4
     - 
     - 0
     - 40,187.6 die
   * - 18 faults left by the repairs
     - ``cabac_enh``
     - detailed route
     - +34.3
     - 0
     - +10.0
     - 0
     - 0
     - 3,499 of cells
   * - 18 faults left by the repairs
     - ``cabac_enh``
     - release sign-off, PASS
     - +44.1
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 18 faults left by the repairs
     - ``iwerne_cabac``
     - ECO after detailed route
     - +20.3
     - 0
     - +11.6
     - 0
     - 0
     - 7,484 of cells
   * - 18 faults left by the repairs
     - ``cabac_enh_x4``
     - ECO after detailed route
     - +2.8
     - 0
     - +14.6
     - 0
     - 0
     - 6,834 of cells
   * - 18 faults left by the repairs
     - ``iwerne_cabac_x4``
     - ECO after detailed route
     - +8.4
     - 0
     - +11.7
     - 0
     - 0
     - 8,257 of cells
   * - 18 faults left by the repairs
     - ``iwerne_cabac``
     - whole sign-off, OPEN (mutants)
     - +33.2
     - 0
     - +11.2
     - 
     - 0
     - 29,041 die
   * - 19 refused start through a second reset
     - ``iwerne_cabac``
     - ECO after detailed route
     - +15.2
     - 0
     - +11.8
     - 0
     - 0
     - 7,435 of cells
   * - 19 refused start through a second reset
     - ``iwerne_cabac_x4``
     - ECO after detailed route, balanced synthesis
     - +21.5
     - 0
     - +12.0
     - 0
     - 0
     - 8,317 of cells
   * - 19 refused start through a second reset
     - ``iwerne_cabac_x4``
     - ECO after detailed route, area synthesis
     - +20.1
     - 0
     - +10.8
     - 0
     - 0
     - 8,262 of cells
   * - 19 refused start through a second reset
     - ``cabac_enh``
     - release sign-off, PASS
     - +44.1
     - 0
     - +9.7
     - 
     - 0
     - 10,387 die
   * - 19 refused start through a second reset
     - ``iwerne_cabac``
     - whole sign-off, OPEN (mutants)
     - +24.6
     - 0
     - +11.1
     - 
     - 0
     - 29,041 die
   * - 19 refused start through a second reset
     - ``cabac_enh_x4``
     - release sign-off, FAIL (mutants)
     - +11.3
     - 0
     - +13.0
     - 
     - 0
     - 19,749 die
