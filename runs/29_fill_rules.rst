Run 29: metal fill within the kit's filler rules, and sign-off with the extra rules
====================================================================================

The GDS of commit e3d50c8 broke the kit's filler width and filler space rules on Metal2 to Metal5 (MnFil.a1,
1.00 um, and MnFil.b, 0.42 um), which sit in the kit's extra rules. The sign-off configuration had left those
rules out, so no run had judged them. This run draws the metal fill again and makes the sign-off command run the
extra rules. The RTL, the constraints and every layout stage before the GDS are unchanged: the final DEF of this
run's build is byte for byte that of a clean build of commit e3d50c8.

The old fill
------------

The old fill took each square of a 5 um grid, removed 0.43 um around every wire and pin of its layer, and opened
the rest by sizing it down and up by 0.5 um. The opening keeps overlapping rectangles, and where two of them meet
at an inner corner their union narrows diagonally below 1 um (0.6 um at 1282.4, 1841.4 um on Metal2). Where the
opening removed a bridge between two pieces, their corners were left closer than 0.42 um on the diagonal.

The GDS of a clean build of commit e3d50c8 (the old GDS) and the GDS of this run's build (the new GDS) were cut
into 60 um windows around the 24 places of the report, and the kit's DRC script ran its main deck
(ihp-sg13g2.drc) and its extra deck (sg13g2_maximal.drc) on each window, without the density rules. The cut edges
make markers of their own; these are the markers that lie wholly within 25 um of each place:

::

    place (um)           old GDS; new GDS
    411.405 687.330      M2Fil.a1 2 M3Fil.a1 2; new GDS 0
    1282.275 1841.700    M2Fil.a1 2 M2Fil.b 3; new GDS 0
    1681.487 1012.200    M2Fil.a1 4; new GDS 0
    406.082 1131.480     M2Fil.b 2; new GDS 0
    1257.645 1866.480    M2Fil.a1 2 M2Fil.b 2; new GDS 0
    1696.800 906.360     M2Fil.a1 4 M2Fil.b 1; new GDS 0
    376.535 2026.918     M3Fil.a1 2 M4Fil.a1 2; new GDS 0
    1361.280 1896.510    M2Fil.a1 2 M3Fil.a1 2; new GDS 0
    1741.727 1911.840    M2Fil.b 4 M3Fil.a1 4 M3Fil.b 2; new GDS 0
    387.337 1601.883     M2Fil.a1 2 M3Fil.a1 2 M3Fil.b 1; new GDS 0
    1367.040 1727.040    M2Fil.a1 2 M2Fil.b 1 M3Fil.b 4; new GDS 0
    1717.440 1666.347    M2Fil.a1 7 M2Fil.b 5 M3Fil.a1 2 M3Fil.b 1 M4Fil.b 1; new GDS 0
    376.538 2026.815     M3Fil.a1 2 M4Fil.a1 2; new GDS 0
    1007.040 667.590     M4Fil.a1 2; new GDS 0
    1735.875 1996.680    M2Fil.a1 4 M2Fil.b 2 M3Fil.a1 2 M4Fil.a1 4; new GDS 0
    441.168 1636.110     M2Fil.b 2 M3Fil.a1 2 M4Fil.b 1; new GDS 0
    1107.362 1100.820    M2Fil.a1 2 M4Fil.b 2; new GDS 0
    1741.488 1677.480    M2Fil.a1 6 M2Fil.b 2 M3Fil.b 1 M4Fil.b 1 M5Fil.b 2; new GDS 0
    556.273 2021.355     M2Fil.b 2 M3Fil.a1 2 M5Fil.a1 2; new GDS 0
    1197.360 1800.960    M2Fil.b 1 M3Fil.b 1 M5Fil.a1 2; new GDS 0
    1312.273 945.945     M2Fil.a1 2 M2Fil.b 2 M5Fil.a1 2; new GDS 0
    441.168 1076.355     M2Fil.b 1 M3Fil.a1 2 M3Fil.b 1 M5Fil.b 1; new GDS 0
    1267.200 1362.060    M2Fil.a1 4 M5Fil.b 1; new GDS 0
    1766.352 1781.535    M2Fil.a1 2 M5Fil.b 1; new GDS 0

The new fill
------------

``flow/lib/gds.py`` now places separate rectangles. Each has a footprint of half its gap on every side, and no two
footprints overlap, so fill rectangles stand at least 0.44 um apart (0.42 required), at least 1 um wide, and
0.43 um from every wire and pin of their layer (0.42 required by MFil.c). A first pass lays 4.2 um squares on
Metal1 and Metal2 and 3.6 um squares on Metal3 to Metal5 on a 5 um pitch, as before; smaller passes with a
0.44 um gap then take the channels between wires, and every array is moved onto the 5 nm grid. The stream takes 9
minutes instead of 1.

The new GDS gave no marker of any rule in the 24 windows. A KLayout script of the filler rules (width 1.0 um and
space 0.42 um, Euclidean, 0.42 um to wires, at most 5 um), written for this diagnosis and not kept, since the
sign-off command now judges these rules, ran on the whole chip and found 3,472 markers on the old GDS and none on
the new one:

.. list-table::
   :header-rows: 1

   * - Rule
     - Old GDS
     - New GDS
   * - M2Fil.a1, M2Fil.b
     - 1325, 1071
     - 0, 0
   * - M3Fil.a1, M3Fil.b
     - 602, 221
     - 0, 0
   * - M4Fil.a1, M4Fil.b
     - 112, 95
     - 0, 0
   * - M5Fil.a1, M5Fil.b
     - 26, 20
     - 0, 0
   * - Metal1; and on every layer 0.42 um to wires, 5 um at most, overlap with wires
     - 0
     - 0

The kit's density deck passes on the new GDS, with less fill on Metal1 and Metal2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Old GDS
     - New GDS
     - Kit's window
   * - Metal1
     - 38.73%
     - 37.45%
     - 35 to 60%
   * - Metal2
     - 39.11%
     - 37.55%
     - 35 to 60%
   * - Metal3
     - 48.85%
     - 49.07%
     - 35 to 60%
   * - Metal4
     - 50.72%
     - 50.76%
     - 35 to 60%
   * - Metal5
     - 52.22%
     - 52.95%
     - 35 to 60%

Activ (35.88%), GatPoly (15.00%) and the top metals did not change.

Sign-off with the extra rules
-----------------------------

``signoff/cpmd_chip.toml`` now sets ``extra_rules = true``, so every sign-off run that is not a release run
judges the extra rules; a ``--release`` run of over 10,000 cells leaves them out.

One ``make signoff`` on a clean clone of commit 6503573, with an empty build folder, laid the design out in
about 15 minutes, 9 of them for the GDS. Its final DEF is byte for byte that of a clean build of commit e3d50c8,
and its GDS byte for byte the new GDS above. The sign-off command passed every check:

::

    PASS  lvs          26 of 26 items passed, 1572 s
    PASS  drc          3 of 3 items passed, 2840 s
            note: not counted: 812 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpmd_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC ran 863 KLayout rules and the density rules and found no marker. The extra rules ran in six parts side by
side, the longest in 2427 s on one thread; the part with the filler rules reported 0 for each of M1Fil.a1 to
M5Fil.d. With the extra rules the drc check took 2840 s, against 865 s in run 28. The figures that the README
lists are those of run 28's build: setup +0.187 ns, hold +0.079 ns fast, 77.25 mW, 0.37% IR drop, ``clk`` spread
0.476 ns slow and 0.239 ns fast, SCK to ``spi_miso`` 36.135 ns slow and 32.631 ns fast, placed utilization 55.07%,
hold buffers 2.64%. The stuck-at patterns gave
780 patterns at 96.35% test coverage and 92.73% fault coverage, replayed with 0 mismatches, with every planted
fault detected and every redundant one proved; a second generator run gave the same files. The hand-off views
and their readback passed (22 of 22). The whole ``make signoff`` took 106 minutes.

``.ci/run`` passed from a clean clone of the same commit with an empty ``HOME`` in 10 minutes, beside the sign-off
run.

Commit 275d6bb writes the fill's list of passes more simply. Streaming the same final DEF with it gave a GDS
byte for byte that of this run; neither the sign-off command nor CI was run again on it.

Not run or open
---------------

- ``signoff run --release`` was not run. On a design of over 10,000 cells it leaves the kit's extra rules out, so
  the filler rules are judged by ``make signoff``.
- The full extra deck was run on the whole chip only inside the sign-off command; by the kit's DRC script it ran
  on the 24 windows alone.
- The lock check of the sign-off command is not applicable in a clone outside the project's folder; it passes in
  the working copy.
