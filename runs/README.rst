Runs
====

Each row is a run of the layout flow that decided something. Setup and hold
slack are at the slow and fast corner of the functional mode, from the flow's
own extraction with 5% derates, unless the row names a sign-off run. DRC
counts the router's markers and, where a sign-off run read the GDS, the
kit's deck. Area is the placed standard-cell area without fill. Each run
has a record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 7 8 10 10 11 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (global route)
     - DRC markers
     - Area (um2)
     - Utilization
   * - `trial placement <trial-placement.rst>`__
     - placement, ideal clocks
     - +0.339
     - 0
     - not timed
     - not routed
     - not routed
     - 1,207,659
     - 54.2%
   * - `first full pass <first-full-pass.rst>`__
     - GDS, sign-off without function checks
     - +0.443
     - 0
     - +0.047
     - 1 edge
     - 0 router, 7 deck (M1.e)
     - 1,296,819
     - 58.2%
   * - `frozen outline <frozen-outline.rst>`__
     - GDS, full sign-off: SIGNOFF PASS
     - +0.402 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 210 tracks on 161 edges
     - 0 router, 0 deck
     - 1,292,116
     - 61.5%
   * - `revised floorplan, first run <revised-floorplan.rst>`__ (d85dd9f)
     - GDS; sign-off stopped at crossings
     - +0.482
     - 0
     - +0.075
     - 0
     - 0 router
     - 1,299,101
     - 61.8%
   * - `revised floorplan, row-aligned with the scan_en tree <revised-floorplan.rst>`__ (1a10389)
     - GDS
     - +0.150
     - 0
     - +0.072
     - 0
     - 0 router
     - 1,295,623
     - 61.1%
   * - `each corner's capacitance and the setup ECO <revised-floorplan.rst>`__ (f24916c)
     - GDS; sign-off stopped with crossings and electrical failed
     - +0.115; +0.356 (sign-off)
     - 0
     - +0.073; +0.090 (sign-off)
     - 0
     - 0 router
     - 1,295,649
     - 61.1%
   * - `synchronizers paired, ports locked <revised-floorplan.rst>`__ (ce3ea02)
     - GDS; sign-off failed grid and ir (unconnected supplies)
     - +0.379
     - 0
     - +0.083
     - 0
     - 0 router
     - 1,295,064
     - 61.1%
   * - `recorded sign-off run, clean checkout <release-1.0.rst>`__ (01ae6b4)
     - GDS, full sign-off: SIGNOFF PASS, 31 checks
     - +0.449 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0 router, 0 deck
     - 1,295,064
     - 61.1%
   * - `release run, clean checkout <release-1.0.rst>`__ (ef712e3)
     - GDS, release sign-off: SIGNOFF PASS, 32 checks
     - +0.449 (sign-off)
     - 0
     - +0.095 (sign-off)
     - 0
     - 0 router, 0 deck (main rules)
     - 1,295,064
     - 61.1%
   * - `release 1.1 ECO, first runs <release-1.1.rst>`__ (5b060f6)
     - ECO to GDS; scan shift of chain 4 failed, then hold missed at the new flop
     - +0.379
     - 0
     - -0.015
     - not run (incremental routing)
     - 0 router
     - not recorded
     - 61.1%
   * - `release 1.1 ECO, recorded sign-off run, clean checkout <release-1.1.rst>`__ (32036eb)
     - ECO on the routed 1.0 database to GDS, full sign-off: SIGNOFF PASS, 32 checks
     - +0.449 (sign-off)
     - 0
     - +0.096 (sign-off)
     - not run (incremental routing of 106 nets)
     - 0 router, 0 deck
     - 1,295,329
     - 61.1%
   * - `release run of both releases, clean checkout <release-1.1.rst>`__ (5eaa338)
     - both layouts to GDS, release sign-off of both: SIGNOFF PASS, 32 and 33 checks
     - +0.449 (sign-off, both)
     - 0
     - +0.095 and +0.096 (sign-off)
     - 0 (release 1.0)
     - 0 router, 0 deck (main rules)
     - 1,295,064 and 1,295,329
     - 61.1%
   * - `140 MHz grade, early memories on the root's net <release-1.2.rst>`__
     - clock tree; the memories came out balanced, run stopped
     - -0.344
     - -39.964
     - +0.178
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - `140 MHz grade, early memories on the trunk taps <release-1.2.rst>`__ (e2b50cf)
     - GDS; sign-off timing checks passed, views check failed on moved pins
     - +0.140; +0.297 (sign-off)
     - 0
     - +0.028; +0.046 (sign-off)
     - 0
     - 0 router
     - 1,271,310
     - 60.0%
   * - `140 MHz grade, release 1.0's pins <release-1.2.rst>`__ (6ff5849)
     - GDS; macro clock check failed at tiles 3 and 7
     - +0.128
     - 0
     - +0.027
     - 0
     - 0 router
     - 1,273,747
     - 60.1%
   * - `140 MHz grade, a window for each memory group <release-1.2.rst>`__ (47306ac)
     - GDS, full sign-off (trial): 28 passed; power, ir, faults and record failed
     - +0.128; +0.202 (sign-off)
     - 0
     - +0.027; +0.041 (sign-off)
     - 0
     - 0 router, 0 deck
     - 1,273,747
     - 60.1%
   * - `140 MHz grade, recorded sign-off run, clean checkout <release-1.2.rst>`__ (0d70069)
     - three layouts to GDS, full sign-off of the grade: SIGNOFF PASS, 31 checks
     - +0.202 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 router, 0 deck
     - 1,273,747
     - 60.1%
   * - `140 MHz grade, release run, clean checkout <release-1.2.rst>`__ (05d3a67)
     - the grade to GDS, release sign-off: SIGNOFF PASS, 32 checks
     - +0.202 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 router, 0 deck (main rules)
     - 1,273,747
     - 60.1%
   * - `release run of the three releases, clean checkout <release-1.2.rst>`__ (f184156)
     - three layouts to GDS, release sign-off of all three: SIGNOFF PASS, 32, 33 and 32 checks
     - +0.202 (grade), +0.449 (1.0, 1.1) (sign-off)
     - 0
     - +0.041 (grade), +0.095 and +0.096 (sign-off)
     - 0 (1.0 and the grade)
     - 0 router, 0 deck (main rules)
     - 1,273,747; 1,295,064 and 1,295,329
     - 60.1%; 61.1%
   * - `recorded run of the three releases, clean checkout <release-1.2.rst>`__ (f184156)
     - three layouts to GDS, sign-off of all three with --record; runs/signoff.csv unchanged
     - as the release run
     - 0
     - as the release run
     - 0 (1.0 and the grade)
     - 0 router, 0 deck (main rules)
     - as the release run
     - as the release run
   * - `release 2.0, first layout <release-2.0.rst>`__
     - placement: the spare stage stopped, 4 of 10 regions off the plan's counts
     - not timed
     - 
     - not timed
     - not routed
     - not routed
     - 
     - 
   * - `release 2.0, spare flops inside the chains <release-2.0.rst>`__
     - GDS; flow check failed, 76 unconstrained functional endpoints behind and at the spare flops
     - +0.369
     - 0
     - +0.049
     - 0
     - 0 router
     - 1,305,920
     - 61.6%
   * - `release 2.0, spare flops last in the chains, diodes <release-2.0.rst>`__
     - GDS, flow check passed; sign-off constrained open on 8 scan outputs in shift (tool row)
     - +0.336
     - 0
     - +0.087
     - 0
     - 0 router
     - 1,310,703
     - 61.9%
   * - `release 2.0, recorded sign-off run, clean checkout <release-2.0.rst>`__ (cf769fd)
     - GDS, full sign-off with --record: SIGNOFF OPEN, 30 checks passed, constrained open; own checks passed
     - +0.403 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0 router, 0 deck
     - 1,310,703
     - 61.9%
   * - `release run of the four releases, clean checkout <release-2.0.rst>`__ (e55c03c)
     - four layouts to GDS, release sign-off of all four: PASS on 1.0, 1.1 and 1.2 (32, 33, 32 checks); 2.0 FAIL on the open tool row alone (31 passed); every own check passed
     - +0.403 (2.0), +0.202 (grade), +0.449 (1.0, 1.1) (sign-off)
     - 0
     - +0.090 (2.0), +0.041 (grade), +0.095 and +0.096 (sign-off)
     - 0 (1.0, the grade and 2.0)
     - 0 router, 0 deck
     - 1,310,703; 1,273,747; 1,295,064 and 1,295,329
     - 61.9%; 60.1%; 61.1%
   * - `release 2.1 ECO, first trial <release-2.1.rst>`__
     - metal-only ECO to GDS; equivalence proof not ended after 8 minutes, the new flop's reset on a tie-high net
     - +0.336
     - 0
     - +0.087
     - not run (incremental routing of 41 nets)
     - 0 router
     - 1,310,703
     - 61.9%
   * - `release 2.1 ECO, reset fixed and flop moved ahead in its chain <release-2.1.rst>`__ (36d87c5)
     - metal-only ECO to GDS, equivalence PASS; frozen passed, nets_rerouted goal of 60 missed (64)
     - +0.336
     - 0
     - +0.087
     - not run (incremental routing of 43 nets)
     - 0 router
     - 1,310,703
     - 61.9%
   * - `release 2.1, recorded sign-off run, clean checkout <release-2.1.rst>`__ (b538b68)
     - ECO to GDS, full sign-off with --record: SIGNOFF FAIL, 26 passed; release 1.1's bench failed on bit 1, constrained open; own checks passed
     - +0.403 (sign-off)
     - 0
     - +0.090 (sign-off)
     - not run (incremental routing)
     - 0 router, 0 deck
     - 1,310,703
     - 61.9%
   * - `release run of the five releases, clean checkout <release-2.1.rst>`__ (bce293c)
     - five layouts to GDS, release sign-off: PASS on 1.2 and 1.1 (32, 33 checks); 2.0 FAIL on the tool row alone (31 passed); 2.1 stopped at its own power check before sign-off; run stopped before 1.0's sign-off ended
     - +0.403 (2.0), +0.202 (grade), +0.449 (1.1) (sign-off)
     - 0
     - +0.090 (2.0), +0.041 (grade), +0.096 (1.1) (sign-off)
     - 0 (the grade and 2.0)
     - 0 router, 0 deck
     - 1,310,703; 1,273,747; 1,295,329
     - 61.9%; 60.1%; 61.1%
   * - `release run of the five releases, clean checkout <release-2.1.rst>`__ (9674716)
     - five layouts to GDS, release sign-off: PASS on 1.2, 1.1 and 1.0 (32, 33, 32 checks); 2.0 and 2.1 FAIL on the tool row alone (31 and 32 passed); every own check passed
     - +0.403 (2.1 and 2.0), +0.202 (grade), +0.449 (1.1, 1.0) (sign-off)
     - 0
     - +0.090 (2.1 and 2.0), +0.041 (grade), +0.096 (1.1), +0.095 (1.0) (sign-off)
     - 0 (1.0, the grade and 2.0), 2.1 and 1.1 by incremental routing
     - 0 router, 0 deck
     - 1,310,703; 1,273,747; 1,295,064 and 1,295,329
     - 61.9%; 60.1%; 61.1%
   * - `release 2.1, recorded sign-off run, clean checkout <release-2.1.rst>`__ (435671c)
     - 2.0 layout, ECO to GDS, full sign-off with --record: SIGNOFF OPEN, 31 passed, constrained open on the tool row; runs/signoff.csv unchanged; own checks passed
     - +0.403 (sign-off)
     - 0
     - +0.090 (sign-off)
     - not run (incremental routing)
     - 0 router, 0 deck
     - 1,310,703
     - 61.9%
   * - `release 2.2 ECO <release-2.2.rst>`__ (14034ad)
     - metal-only ECO on release 2.1 to GDS, equivalence PASS; frozen passed, 16 nets rerouted against at most 24
     - +0.336
     - 0
     - +0.087
     - not run (incremental routing of 12 nets)
     - 0 router
     - 1,310,703
     - 61.9%
   * - `release 2.2, recorded sign-off run <release-2.2.rst>`__ (14034ad)
     - ECO to GDS, full sign-off with --record: SIGNOFF OPEN, 31 passed, constrained open on the tool row; faults 3 of 3, the reverted mend caught by the bench; own checks passed
     - +0.403 (sign-off)
     - 0
     - +0.090 (sign-off)
     - not run (incremental routing)
     - 0 router, 0 deck
     - 1,310,703
     - 61.9%
   * - `release 2.2, recorded sign-off run, clean checkout <release-2.2.rst>`__ (14034ad)
     - 2.0 layout, both ECOs to GDS, full sign-off with --record: SIGNOFF OPEN, 31 passed, constrained open on the tool row; the 21 figures equal the first recorded run's; own checks passed
     - +0.403 (sign-off)
     - 0
     - +0.090 (sign-off)
     - not run (incremental routing)
     - 0 router, 0 deck
     - 1,310,703
     - 61.9%
