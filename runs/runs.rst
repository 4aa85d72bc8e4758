Runs
====

Every run that decided something is listed here, newest last. Figures are at
SS (0.63 V, 100 C) with the specification's uncertainty and 5% OCV, ideal
clocks before the clock tree. Cells exclude taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 10 10 8 10 8 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - S1
     - d5abc82
     - synthesis, TAPS 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 32,676 / 45,761 / 58,453
     - 5,996 (TAPS 2)
   * - P1
     - d5abc82
     - placement, TAPS 1 to 3
     - -1.9 / -5.1 / -1.8
     - -3.5 / -23.4 / -7.3
     - not repaired
     - 
     - 
     - 33,758 / 47,303 / 61,166
     - 4,721 / 6,599 / 8,412

   * - P2
     - f033b15
     - placement, TAPS 2, CI run
     - -2.9
     - -6.3
     - not repaired
     - 
     - 
     - 46,087 (45,313 synthesized)
     - 6,533

   * - P3
     - d0b67ea
     - placement, TAPS 2, CI run
     - -8.1
     - -12.1
     - not repaired
     - 
     - 
     - 46,511
     - 6,561
   * - R1
     - none (mixed)
     - GDS, exploratory
     - -83.6
     - -5,452
     - -50.8 ps at FF
     - 0
     - 0
     - 51,859
     - 7,085
   * - R2
     - 6d2bcb1
     - detailed route; repair steps tried on it
     - -22.1
     - -411
     - +2.0 ps at FF
     - 0
     - 0
     - 49,510
     - 6,920
   * - R3
     - 1fe56fb
     - GDS, full sign-off
     - -14.2
     - -233
     - +7.7 ps at FF
     - 0
     - 0
     - 49,905
     - 6,949
   * - R4
     - 66ec439
     - GDS, full sign-off
     - +0.6
     - 0
     - +7.7 ps at FF
     - 0
     - 0
     - 49,908
     - 6,951
   * - R5
     - 5f80f62, last steps b4e9095
     - GDS, full sign-off
     - +7.3
     - 0
     - +5.5 ps
     - 0
     - 0
     - 50,079
     - 6,961
   * - R6
     - b4e9095
     - GDS, full sign-off
     - -5.5
     - -41.2
     - +8.0 ps at FF
     - 0
     - 0
     - 49,924
     - 
   * - R7
     - 31b1a24
     - first repair on the routes, then RSZ-0074 in the second
     - -10.8
     - -21.1
     - +6.8 ps at FF
     - 0
     - 0
     - 49,667
     - 6,930
   * - R8
     - 9fbdc2f, later steps 8a74f0c and 994405e
     - GDS, full sign-off
     - +23.9
     - 0
     - +7.0 ps at FF
     - 0
     - 0
     - 49,539
     - 6,922
   * - R9
     - 8a74f0c
     - first detailed route, ended during its ninth iteration
     - -47.8 (global route)
     - 
     - +1.5 ps at FF (global route)
     - 0
     - 97
     - 
     - 
   * - R10
     - 791669a, signed off at 6fac29c
     - GDS, full sign-off, SIGNOFF PASS
     - +4.4
     - 0
     - +7.0 ps at FF
     - 0
     - 0
     - 49,548
     - 6,923

   * - R11
     - branch of 40d0869 with clocks on M5 to M7 and the trunk rule kept
     - detailed route after balancing, DRT-1231
     - -19.5 (first route)
     - -482.2 (first route)
     - -8.0 ps at FF (first route)
     - 0
     - 0 (first route)
     - 49,203 (global route)
     - 6,898 (global route)
   * - R12
     - as R11, from an empty folder
     - first detailed route, stopped
     - -32.7 (global route)
     - -1,080.6 (global route)
     - +3.0 ps at FF (global route)
     - 0
     - 
     - 49,203
     - 6,898

   * - R13
     - R11's settings from R11's balancing step, with the DRT-1231 fallback of 9e338e1
     - route after balancing, 281 violations after 64 iterations, stopped
     - 
     - 
     - 
     - 0
     - 281
     - 
     - 
   * - R14
     - 7b85908 from R11's trunk step, macro clocks fed two levels up, planned skew 24 ps
     - global route
     - -51.6 (global route, before repair)
     - -9,019.4 (global route, before repair)
     - -8.9 ps at FF (global route, before repair)
     - 0
     - 
     - 49,133 (tree)
     - 6,887 (tree)
   * - R16
     - 7b85908, then 7319354, from an empty folder
     - tree repair, then global route, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R17
     - 7319354 from R11's trunk step, planned skew 24 ps
     - global route
     - -121.3 (global route)
     - -22,491.2 (global route)
     - +3.0 ps at FF (global route)
     - 0
     - 
     - 49,366
     - 
   * - R18
     - d733531, ``make signoff`` from an empty folder
     - GDS, views, own checks, SIGNOFF PASS at 55d4ca2
     - +18.8
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 49,498
     - 6,921
   * - R19
     - 4d15698, ``make signoff`` from an empty folder
     - GDS, views, own checks; sign-off failed rebuilt, slack, record
     - -4.6
     - -26.3
     - +7.9 ps at FF
     - 0
     - 0
     - 49,480
     - 6,920
   * - R20
     - bc4fb59, ``make signoff`` from an empty folder
     - stopped in the last repair route, identical to R19 through it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R21
     - 7677232, ``make signoff`` from an empty folder, release 1.0
     - GDS, views, own checks, SIGNOFF PASS with ``--release``
     - +18.8
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 49,498
     - 6,921
   * - R22
     - 7677232, ``make signoff`` from an empty folder, on a second machine
     - GDS, views, own checks, SIGNOFF PASS with ``--release``
     - +18.8
     - 0
     - +6.0 ps at FF
     - 0
     - 0
     - 49,498
     - 6,921
   * - E0
     - not committed
     - CLIPS ECO on R22, first extracted route
     - -348.3
     - -33,909.5
     - -8.8 (FF)
     - 0
     - 0
     - 49,921
     - 6,964.7
   * - E1
     - b85d6b7
     - CLIPS ECO on R22, final database and GDS, flow's report
     - +17.6
     - 0
     - -0.4 (FF)
     - 0
     - 0
     - 49,949
     - 6,967.6
   * - R23
     - cd206c9, ``make flow views`` from an empty folder
     - GDS and views, same DEF, netlist and views as R22, other odb md5
     - +18.8
     - 0
     - +7.9 (FF, flow's report)
     - 0
     - 0
     - 49,498
     - 6,921
   * - E2
     - fcac1f6
     - CLIPS ECO on R22, first route and repair estimate, stopped
     - +9.1 (estimate)
     - 0
     - -0.8 (FF, estimate)
     - 0
     - 0
     - 49,980
     - 6,970.6
   * - E3
     - 411e31c
     - CLIPS ECO on R22, GDS, sign-off's timing and logic checks pass
     - +15.3
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 49,981
     - 6,970.7
   * - R24
     - 0a0c17d, ``make signoff`` from an empty folder, stopped after the views
     - GDS and views, every database and view equal to release 1.0's
     - +18.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 49,498
     - 6,921
   * - E4
     - 2f6c3d9, on E3's repair route
     - CLIPS ECO with the setup recovery stage, GDS
     - +20.8
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 49,981
     - 6,970.7
   * - R25
     - 42f0534, ``make signoff`` from an empty folder, release 1.1
     - base and ECO to GDS and views, base equal to release 1.0's, ECO equal to E4
     - +18.8 / +20.8
     - 0
     - +6.0 / +1.9 (FF)
     - 0
     - 0
     - 49,498 / 49,981
     - 6,921 / 6,970.7
   * - T1
     - the head with ``CLIPS`` folded in, before the FIFO macro grid (uncommitted), ``GRADE`` 1100
     - clock tree, 1.1 GHz trial; estimated parasitics
     - -0.1
     - -0.1
     - +6.5 (FF)
     - 
     - 
     - 50,534
     - 7,029.9

   * - T2
     - sources of 477f6ac, ``GRADE`` 1100, ``make flow`` in a working folder
     - GDS, views, sign-off of both grades with ``--record``
     - +15.3 (1.1 GHz) / +106.3 (1.0 GHz)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 50,970
     - 7,069.6
   * - T3
     - sources of the register file's reset mends, ``GRADE`` 1100, ``make flow NUM_CORES=12`` from an empty folder
     - GDS, views, sign-off of both grades with ``--record``
     - -2.9 (1.1 GHz) / +88.1 (1.0 GHz)
     - -12.7 (1.1 GHz)
     - +8.0 (FF)
     - 0
     - 0
     - 50,814
     - 7,052.7
   * - T4
     - T3 with the second repair by kind of miss, ``make flow NUM_CORES=12`` from T3's ``5_2_route``
     - GDS, views, sign-off of both grades with ``--record``
     - +4.8 (1.1 GHz) / +95.8 (1.0 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,807
     - 7,052.2
   * - T4 rebuilt
     - 4dd3e45, ``make signoff NUM_CORES=12`` from a clean checkout and an empty folder
     - GDS, views, sign-off of both grades, ``make checks``; every database equal to T4's
     - +4.8 (1.1 GHz) / +95.8 (1.0 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,807
     - 7,052.2
   * - T4 signed off
     - 3f1a9a9, T4's final database, the bench's added tests inside its twelve runs
     - ``signoff run --record`` of both grades: ``SIGNOFF PASS`` in each
     - +4.8 (1.1 GHz) / +95.8 (1.0 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,807
     - 7,052.2
   * - T4 rebuilt with the step test
     - 647e07e, ``make signoff NUM_CORES=12`` from a clean checkout and an empty folder
     - GDS, views, sign-off of both grades (``SIGNOFF PASS`` in each), ``make checks``; views equal T4's, final database md5 differs
     - +4.8 (1.1 GHz) / +95.8 (1.0 GHz)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 50,807
     - 7,052.2

Figures of R2 to R8 are on extracted routes unless marked. R3 reused R2's
stages through scan stitching, R4 reused R3's through the balancing step, and
R8 to R10 reused R7's through scan stitching, in each case from scripts and
settings that the later commit leaves unchanged.

The records:

* ``size_taps.rst``: S1 and P1, the choice of ``TAPS`` = 2.
* ``first_placement.rst``: P1 at ``TAPS`` = 2, the floorplan and the worst
  paths, P2 after the LMS accumulate was reworked, and P3 with the
  aligner change and the flow's later stages in place.
* ``first_route.rst``: R1, the first pass to GDS, with its clock trees, the
  failures it showed and what the next pass must change.
* ``route_repair.rst``: R2 to R4, the repair steps on the extracted routes.
* ``first_signoff.rst``: the full sign-off runs on R3 to R6.
* ``clock_insertion.rst``: R7 to R12, the clock cells, the trunk's layers,
  the repair on the routes and R10's sign-off.
* ``own_checks.rst``: each own check run on a bad input.
* ``closure.rst``: R13 to R18, the LMS accumulate, the macro clock pins, the
  trunk rule and the run from an empty folder.
* ``handoff_views.rst``: the hand-off views and their arcs against the
  routed block.
* ``release_runs.rst``: R19 and R20, the release builds that did not
  rebuild R18, the mirroring step that made them differ, and R21, the
  release 1.0 build, which rebuilt R18 byte for byte, R22, which did the
  same on a second machine, R23, the base of release 1.1, whose database
  differs from release 1.0's in the router's access-point bookkeeping but
  not in design, R24, which rebuilt release 1.0 byte for byte again, and
  R25, the release 1.1 build of the base and the ECO.
* ``clips_eco.rst``: E0 to E3, the CLIPS ECO of release 1.1 on R22's
  database, the cause of RSZ-0074, the ECO's own route step, E1's sign-off,
  the fixes of E2 and E3, two trials that held the base's wires, where the
  untouched paths lose, and E4 with the setup recovery by threshold swaps.
* ``grade_1100.rst``: the 1.1 GHz grade: release 1.0's placement read at
  1.1 GHz, T1, the function at 1.1 GHz to the clock tree, T2, the routed
  layout at 1.1 GHz with its sign-off in both grades, the static IR drop
  with the FIFO macro's grid, and the timing models with the derates.
* ``reset_faults.rst``: the register file's two faults at resets and their
  bench runs before and after the mends, the route count that now stops
  the flow, T3, the layout at 1.1 GHz with the mends, the second repair's
  setup loss on nets that it timed with no wire, and T4 with the second
  repair limited to the kinds of miss left, T4 rebuilt byte for byte
  from a clean checkout, and T4 signed off in both grades once the added
  tests ran inside the twelve locked runs.
* ``step_pairing.rst``: the tap updates of stepped marker words, which no
  run compared, the added test of run ``align`` that does, on the head
  and on a reference line that reads bank 3 from the wrong word, and the
  head rebuilt and signed off with it.
