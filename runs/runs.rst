Covellite-EQ runs
=================

Each row is one run of the flow that decided something. The mutant runs of
the bench are recorded apart, in Mutants and the tests they asked for, and
work that ran no flow, such as the record Register crossing, has no row. Slacks are at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainties, in ps.
Until the clock tree is built they use ideal clocks and wires estimated from
placement. Area is the placed standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ``eq_tile``
     - ``228763a``
     - Synthesis, ``TAPS`` 2 to 5
     - 
     - 
     - 
     - 
     - 
     - 4,051 at ``TAPS`` 4
     - First synthesis and the choice of TAPS
   * - 2
     - ``eq_tile``
     - ``1a8c59f``
     - Detailed placement
     - +58.3
     - 0
     - -9.9
     - 0 (global route probe)
     - 
     - 4,444
     - Tile placement
   * - 3
     - ``eq_top``
     - ``977aa4b``
     - Detailed placement
     - -53.7
     - -924
     - -5.6
     - 0 (global route probe)
     - 
     - 
     - Top placement
   * - 4
     - ``eq_tile``
     - ``d3e4b8a``
     - GDS, whole sign-off
     - +32.1
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 4,675
     - Tile routing and its first sign-off
   * - 5
     - ``eq_tile``
     - ``36dbb29``
     - GDS, whole sign-off with ``--record``
     - +44.0
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 4,681
     - Tile scan pins and the recorded sign-off
   * - 6
     - ``eq_tile``
     - ``00e182d``
     - Whole sign-off, SIGNOFF PASS
     - +44.0
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 4,681
     - Tile sign-off
   * - 7
     - ``eq_top``
     - before ``2409908``
     - Whole sign-off, first
     - +60.4
     - 0
     - +2.0 (FF)
     - 0
     - 46,607
     - 
     - Block routing and its first whole sign-off
   * - 8
     - ``eq_top``
     - ``2409908``
     - Whole sign-off, all but ``record``
     - +31.6
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 
     - Block sign-off
   * - 9
     - ``eq_top``
     - ``2409908``
     - Whole sign-off with ``--record``, SIGNOFF PASS
     - +31.6
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 
     - Block sign-off
   * - 10
     - ``eq_tile``
     - ``71c22b9``
     - GDS, sign-off slack check alone
     - +37.1
     - 0
     - +10.7 (FF)
     - 0
     - not run
     - 4,680
     - Flow and sign-off correlation
   * - 11
     - ``eq_top``
     - ``71c22b9``
     - GDS, sign-off slack check alone
     - +18.6
     - 0
     - +5.8 (FF)
     - 1 track on 1 edge
     - not run
     - 
     - Flow and sign-off correlation
   * - 12
     - ``eq_tile``
     - ``d9bbc5b``
     - Clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Rebuild and sign-off from a clean checkout
   * - 12
     - ``eq_top``
     - ``d9bbc5b``
     - Clean rebuild, whole sign-off, routing FAIL (32 end-of-line markers)
     - +26.0 (flow)
     - 0
     - +10.0 (FF, flow)
     - 1 track on 1 edge
     - not ended
     - 
     - Rebuild and sign-off from a clean checkout
   * - 13
     - ``eq_tile``
     - ``10b74dd``
     - Clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, and release SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.0
   * - 13
     - ``eq_top``
     - ``10b74dd``
     - Clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS; the project's floorplan check failed (one logic cell in a channel)
     - +30.5
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 4,794
     - Release 1.0
   * - 14
     - ``eq_tile``
     - ``8386c70``
     - Release run: clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, release SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.0
   * - 14
     - ``eq_top``
     - ``8386c70``
     - Release run: clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, every project check passed, release SIGNOFF PASS, 30 checks
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.0
   * - 15
     - ``eq_tile``
     - ``6909ef0``
     - Release run: clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, release SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.0.1
   * - 15
     - ``eq_top``
     - ``6909ef0``
     - Release run: clean rebuild, hand-off SDC read alone, whole sign-off with ``--record``, SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.0.1
   * - 16
     - ``eq_top`` flat
     - ``d0ba4be``
     - Release 1.0's final layouts timed flat at 842 ps, by path class
     - -65.5
     - -475,603
     - +6.9 (FF)
     - 
     - 
     - 
     - The 19 GBd grade
   * - 17
     - ``eq_tile_g19``
     - ``ce21163``
     - First build at 842 ps, final
     - +28.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,734
     - The 19 GBd grade
   * - 17
     - ``eq_top_g19``
     - ``ce21163``
     - First build at 842 ps, final
     - -35.1
     - -302.9
     - +9.9 (FF)
     - 0
     - 0
     - 
     - The 19 GBd grade
   * - 18
     - ``eq_top_g19``
     - working tree on ``ce21163``
     - Five attempts on the scan inputs and broadcasts, judged at global route and after routing
     - -27.2 to -130.0
     - 
     - 
     - 
     - 
     - 
     - The 19 GBd grade
   * - 19
     - ``eq_top_g19``
     - ``6189251``
     - Inverting scan repeaters, late nets widened, scan-input hold trimmed to 10 ps; final
     - +14.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 4,469
     - The 19 GBd grade
   * - 20
     - ``eq_tile``
     - ``6189251``
     - Release run: clean rebuild of both grades, whole sign-off with ``--record``, SIGNOFF PASS, release SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.1
   * - 20
     - ``eq_top``
     - ``6189251``
     - Release run: clean rebuild of both grades, whole sign-off with ``--record``, SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.1
   * - 20
     - ``eq_tile_g19``
     - ``6189251``
     - Release run: clean rebuild of both grades, whole sign-off with ``--record``, SIGNOFF PASS, release SIGNOFF PASS
     - +28.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,734
     - Release 1.1
   * - 20
     - ``eq_top_g19``
     - ``6189251``
     - Release run: clean rebuild of both grades, whole sign-off with ``--record``, SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +22.1
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,470
     - Release 1.1
   * - 21
     - ``eq_tile``
     - ``5bc11e0``
     - Rebuild of release 1.1 on a replaced machine: clean rebuild of both grades, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, release SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.1 rebuilt on a replaced machine
   * - 21
     - ``eq_top``
     - ``5bc11e0``
     - Rebuild of release 1.1 on a replaced machine: clean rebuild of both grades, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.1 rebuilt on a replaced machine
   * - 21
     - ``eq_tile_g19``
     - ``5bc11e0``
     - Rebuild of release 1.1 on a replaced machine: clean rebuild of both grades, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, release SIGNOFF PASS
     - +28.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,734
     - Release 1.1 rebuilt on a replaced machine
   * - 21
     - ``eq_top_g19``
     - ``5bc11e0``
     - Rebuild of release 1.1 on a replaced machine: clean rebuild of both grades, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +22.1
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,470
     - Release 1.1 rebuilt on a replaced machine
   * - 22
     - ``eq_tile_compact``
     - ``2eabdf1``
     - The compact outline: first layout, after one repair fix, and whole sign-off (fails only ``record``, which has no rows before a recorded run)
     - +50.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,700
     - The compact outline
   * - 22
     - ``eq_top_compact``
     - ``2eabdf1``
     - The compact outline: first layout and whole sign-off; IR drop 2.36% on VDD over the 2.0% share, then 1.24% with the bumps on the grid (``6b7cedc``)
     - +53.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 4,600
     - The compact outline
   * - 23
     - ``eq_tile``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, layouts byte for byte release 1.1's, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,682
     - Release 1.2
   * - 23
     - ``eq_top``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, layouts byte for byte release 1.1's, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, every project check passed
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.2
   * - 23
     - ``eq_tile_g19``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, layouts byte for byte release 1.1's, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS
     - +28.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,734
     - Release 1.2
   * - 23
     - ``eq_top_g19``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, layouts byte for byte release 1.1's, whole sign-off with ``--record`` (figures unchanged), SIGNOFF PASS, every project check passed
     - +22.1
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,470
     - Release 1.2
   * - 23
     - ``eq_tile_compact``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, release SIGNOFF PASS
     - +50.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 4,700
     - Release 1.2
   * - 23
     - ``eq_top_compact``
     - ``6b7cedc``
     - Release 1.2: clean rebuild, whole sign-off with ``--record``, SIGNOFF PASS, every project check passed, release SIGNOFF PASS
     - +53.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 4,600
     - Release 1.2
   * - 24
     - ``eq_tile_eco1``
     - ``e0bae01``
     - ECO 1: cells, proof, route below M5, fill and final stage on the routed ``eq_tile``; whole sign-off, ``equiv`` undecided on 112 product registers (also at patience 4), ``record`` without a row
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,683
     - ECO 1
   * - 24
     - ``eq_top_eco1``
     - ``e0bae01``
     - ECO 1: release 1.2's block with the ECO'd tile; whole sign-off, ``levels`` failed with the tile's run, every project check passed
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - ECO 1
   * - 25
     - ``eq_tile_eco1``
     - ``bb778e5``
     - Release 1.3: clean rebuild, ECO layouts byte for byte run 24's, whole sign-off with ``--record``, SIGNOFF OPEN (``equiv`` open, ``signoff/pending``)
     - +37.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,683
     - Release 1.3
   * - 25
     - ``eq_top_eco1``
     - ``bb778e5``
     - Release 1.3: release 1.2's block with the ECO'd tile, whole sign-off with ``--record`` (run again alone after the disk filled), SIGNOFF OPEN (``levels`` open with the tile), every project check passed
     - +34.3
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 4,526
     - Release 1.3
   * - 26
     - ``eq_tile_revb``
     - ``5705b31``, revision settings empty
     - Revision B with the release settings, to GDS, and the sign-off's power check: 5.180 mW
     - +50.5 (flow)
     - 0
     - +9.6 (FF, flow)
     - 0
     - 0
     - 4,696
     - Revision B
   * - 26
     - ``eq_top_revb``
     - ``5705b31``, revision settings empty
     - The same, power check: own cells 8.986 mW
     - +37.3 (flow)
     - 0
     - +10.0 (FF, flow)
     - 0
     - 0
     - 
     - Revision B
   * - 27
     - ``eq_tile_revb``
     - ``0556e6f``
     - Clock tree levers judged after the tree's repair; DC gates barred, every buffer size, clusters of 40 sinks over 50 um; power check 4.749 mW
     - +41.0 (flow)
     - 0
     - +9.8 (FF, flow)
     - 0
     - 0
     - 4,680
     - Revision B
   * - 27
     - ``eq_top_revb``
     - ``0556e6f``
     - DC gates barred, every buffer size; power check, own cells 7.938 mW
     - +44.0 (flow)
     - 0
     - +9.7 (FF, flow)
     - 0
     - 0
     - 
     - Revision B
   * - 28
     - ``eq_tile_revb``
     - ``3a62105``
     - Fresh clone, whole sign-off, SIGNOFF PASS (28 checks), 4.749 mW
     - +41.2
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 4,680
     - Revision B
   * - 28
     - ``eq_top_revb``
     - ``3a62105``
     - Whole sign-off, SIGNOFF FAIL on routing alone: 32 end-of-line keep-out markers at one pin of each tile; 83.92 mW
     - +41.9
     - 0
     - +9.7 (FF)
     - 0
     - 32
     - 4,505
     - Revision B
   * - 29
     - ``eq_tile_revb``
     - ``472af15``
     - Release 1.4: fresh clone, whole sign-off with ``--record``, SIGNOFF PASS (28 checks), then ``--release`` SIGNOFF PASS
     - +41.2
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 4,680
     - Release 1.4
   * - 29
     - ``eq_top_revb``
     - ``472af15``
     - Release 1.4: whole sign-off with ``--record``, SIGNOFF PASS (29 checks), 84.17 mW, every project check passed, then ``--release`` SIGNOFF PASS
     - +45.3
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 4,717
     - Release 1.4
   * - 30
     - ``eq_tile_eco1``
     - ``2b6ad6a``
     - ECO build rebuilt on a replaced machine; ``--only equiv`` again, sign-off 1.6d: the same 112 registers undecided, SIGNOFF PARTIAL with ``equiv`` open
     - 
     - 
     - 
     - 
     - 
     - 
     - ECO 1
