Run 15: repeatable chip GDS
===========================

Two builds from one commit gave byte-identical netlists, DEF, LEF, Liberty, SPEF, SDC, pad lists and tester files,
but different chip GDS files, so a released GDS checksum could not be repeated. We streamed the 1.0 final DEF
(SHA-256 ad36ee85...) several times with the script of release 1.0 and compared the files record by record.

Cause
-----

Headers, the order of the 432 structures, every cell structure and all 901,227 instances of the top cell were the
same in every file. Only the metal fill boundaries of the top cell (layers 8, 10, 30, 50 and 67, datatype 22, from
49,134 to 171,499 shapes a layer) came in a different order. The tiling processor hands each tile's fill to its
output as that tile finishes, so with four threads the order changes from run to run, and the GDS writer keeps it.
The timestamps were already off.

Fix
---

``flow/lib/gds.py`` now sorts the polygons of every tile output by their lower left corner and then by their points
before they are inserted or used for instance fill. The threads stay at four, and a stream takes about 10 s
longer.

.. list-table::
   :header-rows: 1

   * - Script
     - Streams of the 1.0 DEF
     - SHA-256
   * - Release 1.0
     - three at 4 threads (release build and two more)
     - 9a4add91..., df864023..., 8d714e38..., all different
   * - Sorted fill
     - three at 4 threads, one at 2 threads
     - 5d924089... in all four

The sorted file holds the same records as the release GDS: the top cell has 2,242,698 elements in both, as the same
multiset, every other structure is byte-identical, and a KLayout XOR of the top cell on all 57 layers is empty. The
DRC and LVS results of release 1.0 therefore hold for it. The GDS checksum of a 1.0 hand-off built now is 5d924089...
instead of the released 9a4add91..., for the same geometry.

Not checked here: a stream at one thread, and DRC on the new file. The order now depends on KLayout writing shapes in
the order they were inserted, which holds for the installed version (0.30.8). Run 18 compares every hand-off view of
two builds from the same commit.
