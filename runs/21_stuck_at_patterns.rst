Run 21: stuck-at patterns for the release 1.1 hand-off
======================================================

The project's test generator (``scripts/atpg/``) ran on the final netlist of release 1.1. The design did not change.
This record gives the generator's figures, the replay of every pattern on the final netlist, the planted-fault and
redundant-fault samples, the bad cases and the repeat runs.

The machine of the generator's first runs was replaced before this record was written, so every figure here comes
from the new machine. In the project's own build ``make eco`` rebuilt release 1.0 and ECO 1 from the committed
files, and the final netlist has the release 1.1 SHA-256 (f184a42f57f82555, as in run 18). ``make atpg`` then ran the
generator of commit 65107a2 at 8 threads in 16.2 minutes of wall time, beside CI and a sign-off build. The checks
below ran on the same build with the scripts of commit 6108f4a, and the probe with those of abd3414.

Fault list and classes
----------------------

The netlist has 79,402 standard cells with 277,781 pins, all of them connected, so the list holds 555,562 faults,
twice the pin count, as the coverage report checks. Collapsing by equivalence leaves 395,928 classes. Random fill
(1,026 patterns kept) detected 320,603 classes. The SAT search found a test for 7,499 of the 75,325 classes left,
aborted on 246 and showed the rest untestable under the test constraints. Every test it found was confirmed by the
fault simulation. Reverse-order compaction took the 1,333 patterns to 846 without losing a class.

::

    Classes (uncollapsed faults)
      DC  detected by a capture pattern      472172   84.99%
      DT  detected by the chain test          48854    8.79%
      RE  redundant                            9579    1.72%
      AU  ATPG-untestable                     24770    4.46%
      AB  aborted                               187    0.03%
      UD  undetected                              0    0.00%

      DT faults credited on the two uniform start values of several held flops: 7452

    Fault coverage            93.78%  (DC + DT) / all faults
    Test coverage             95.43%  (DC + DT) / (all faults - RE)

    Patterns                  846 (capture on clk 747, adc_clk 88, reset 11)

The 846 patterns take 960,578 tester cycles in one file, 38.4 ms at 25 MHz. Split into 17 chunks of 50, each from
scan entry, they take 980,183 cycles, 39.2 ms.

The chain test is the fault simulation of the scan flush file's flush rows, 64 faults a run, with every scan cell
unknown at its start and the other registers as scan entry left them. 57,950 classes lie in the logic that shift
uses (6,158 cells: clock, reset and scan-enable trees, the scan path and the output multiplexers) or on a scan
flop's pins other than D, and 21,002 of them are detected from unknown. A flop whose clock stops, or that loads its
own value through its hold multiplexer once its scan enable is lost, keeps its first value, which a simulation from
unknown never knows. The 30,177 classes that can do that were run twice more, with the flops they reach starting
at 0 and at 1, and 22,110 were detected both ways. Where a fault reaches one flop, this covers every start. Where
it reaches several (3,677 classes, 7,452 faults), the credit is given only to a fault that reaches clock pins
alone. The argument is that each stopped element then holds a constant and each chain shows the constant of its
last stopped element, which the two uniform starts try with both values against the 0011 flush. It is an argument,
not a proof, and the test coverage rests on it: without these 7,452 faults it would be 94.06%. In all, 43,112
classes are DT.

The untested faults, by cause (uncollapsed):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cause
     - Faults
     - What limits them
   * - sram
     - 11,819
     - The logic that only feeds SRAM inputs (addresses, data, enables, the BIST ports, their hold buffers and tie
       cells). The generator treats each macro as a black box, and no scan cell sees these pins.
   * - scan_path
     - 9,363
     - Mostly ``SCE`` stuck at 0 on scan flops and faults on the scan-enable leaf buffers. With ``SCE`` lost a
       flop loads its functional data in shift, which is known only once the flops feeding it are loaded, while the
       flush strobes only 64 bits past the longest chain. A fault that reaches several flops' scan enables is not
       credited on the uniform starts.
   * - tap
     - 2,469
     - The TAP controller and its registers, which are not scanned and do not change during capture.
   * - clock
     - 640
     - Clock-path faults that the chain test does not show, such as the divider and clock-multiplexer legs that
       test mode does not use.
   * - combined
     - 464
     - A test exists only with several constraints lifted at once.
   * - held_pin
     - 15
     - Need a value on a pin that the scan tester holds.
   * - aborted
     - 187
     - The search reached its limit (164 under the test constraints, 23 with them lifted).

The 9,579 redundant faults are 8,022 classes whose fault changes nothing that any register, macro or output sees
even with every constraint lifted (chiefly ``RESET_B`` stuck at 1 on the 5,618 scan flops whose clear is tied
high, and tie outputs stuck at their own value), and 306 classes for which the lifted search proved that no test
exists.

The faults that a design change could reach are those on the SRAM-input logic (an observation path from the macro
inputs to scan cells) and in the TAP (scanned TAP registers), 14,288 faults, for the next release.

Replay
------

``make atpg-replay`` replayed the 17 chunk files on the final netlist in the gate-level simulator, 8 runs at a time
with one simulator thread each, against a budget of 30 minutes of wall time.

::

    chunk                 rows    strobes  mismatches  seconds  result
    atpg_patterns_00.txt  57924   440894   0           96.0     pass
    ...
    atpg_patterns_16.txt  53399   414878   0           79.8     pass
    total                 980183  7483934  0           1539.3   17 of 17 pass
    wall 256.3 s for 17 chunks, 8 at a time, budget 1800 s

Every strobe matched, about 1.8 s of simulation a pattern. The review's estimate of 15 s a pattern (DR-29) came from
a slower harness and did not hold.

Planted and redundant samples
-----------------------------

``make atpg-planted`` drew 100 faults with seed 11 from the uncollapsed faults called detected: 80 of the 472,172 DC
faults and 20 of the 48,854 DT faults, with at least 20 of each class. Each fault was planted in a copy of the final
netlist, a DC fault replayed on scan entry and its first detecting pattern alone, as the fault simulation without
fault dropping names it, and a DT fault on the scan flush. The 80 DC faults name 26 patterns.

::

    FIGURE atpg_planted 100 faults (80 of 472172 DC, 20 of 48854 DT): 100 detected, 6 of them only from known
      starts (6 replayed from them), 0 not detected, 0 without verdict; 28 of 28 unplanted replays pass; 277.9 s wall
    PASS atpg_planted: every one of 100 planted faults detected

All 100 failed their replay. 94 showed a known value against a strobe. Six DT faults, four on clock buffers and two
on a flop's clock pin, stop flops that then keep an unknown first value, and showed only unknowns; each was replayed
again with every register of the chip starting at 0 and at 1 and failed both times. The 26 single-pattern files and
the flush from 0 and from 1 passed on the netlist as it is (28 reference replays).

``make atpg-redundant`` drew 20 of the 9,579 redundant faults with seed 11 and planted each in a copy of the final
netlist. The equivalence tool proved every copy equal to the netlist, in 20.6 s of wall time at 8 proofs at a time.
19 of them are ``no_path`` faults (14 clears stuck inactive on flops whose clear is tied high, three repair
buffers and two tie cells of the sample buffer's SRAM inputs) and one is a ``no_test`` fault of the lifted search.

Uniform-start probe
~~~~~~~~~~~~~~~~~~~

``make atpg-uniform-probe`` drew 20 of the 7,452 DT faults credited on the uniform starts, with seed 11, planted
each and replayed the scan flush from unknown, then from every register at 0, at 1 and at three random values
(``random:1`` to ``random:3``), where the stopped flops start mixed, in 9.9 minutes of wall time:

::

    FIGURE atpg_planted 20 faults (20 of 7452 DT): 20 detected, 11 of them only from known starts (11 replayed
      from them), 0 not detected, 0 without verdict; 5 of 5 unplanted replays pass; 572.7 s wall

All 20 are clock-buffer faults. Nine showed a known mismatch from unknown, and the other eleven failed from each of
the five known starts. The flush passed unplanted from each start. This supports the argument for mixed start
values on a sample; it does not prove it, and the probe is not part of the sign-off.

Bad case
--------

``make eco-check-failures`` ran every ECO check on its bad case, and all failed as they should: 14 cases in 9.5
minutes at 6108f4a, and 15 in 7.5 minutes at 666b080, which adds the repeat comparison's case. The five of the
stuck-at patterns:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Bad input
     - Failure seen
   * - ``atpg_unload_flipped``
     - Chunk 00 with the first expected scan-out bit of an unload flipped (``flip_unload.awk``)
     - the replay failed: 1 of 440,894 strobes
   * - ``atpg_planted_undetected``
     - A fault table that calls an inverter output in the functional logic DT
     - ``FAIL atpg_planted: 1 not detected``
   * - ``atpg_planted_known_start``
     - A fault table that calls ``out_valid``'s clear stuck inactive DT. From unknown it shows only unknowns, from a
       start at 0 the flush passes, and from 1 it fails
     - ``NOT DETECTED from a known start``; the flush from 0 and from 1 passes unplanted
   * - ``atpg_redundant_not_equal``
     - A fault table that calls a fault RE which changes the function
     - ``FAIL atpg_redundant: 1 of 1 planted faults not proved equal``
   * - ``atpg_repeat_changed``
     - A copy of the generator's three files with one byte added to the pattern file, given to ``atpg-compare``
     - ``FAIL atpg_repeat: a second run differs``

Determinism
-----------

The pattern file of this run has the SHA-256 2240216c9c4f175a. So had two runs on the earlier machine: one at 8
threads of the generator as it was before commit 65107a2, which moved two loops into one function, and one at 12
threads of an earlier form that differed only in the chain test, which does not change the patterns. The file did
not change with the thread count or the host. ``make atpg-repeat``, which the sign-off runs, writes the files again
into a folder of their own and compares all three.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran from a clean clone of 6108f4a with an empty build folder, on 15 cores, beside the checks above.
It rebuilt release 1.0 and ECO 1: the final netlist (f184a42f57f82555), DEF (c7c19aec0c2a2ce6) and GDS
(2637d22c191b8b2e) have the SHA-256 sums of the project's own build, and the netlist and GDS those of release 1.1
in run 18, which did not record the DEF's. The sign-off command gave SIGNOFF PASS with 31 checks passing (rebuilt,
levels and faults not applicable) in 57 minutes. The project's checks on the ECO's netlist passed, and so did the
generator (same three files as the project's build), the replay (17 of 17 chunks, 0 mismatches, 362.7 s wall), the
planted sample (100 of 100) and the redundant sample (20 of 20). The second generator run wrote the same three
files, as ``sha256sum`` showed, but its comparison step wrote the sums through a path taken relative to the tester
folder and could not create the file, so ``make signoff`` stopped there after 2 hours 15 minutes, before the clock
report, the hand-off and the readback.

Commit 666b080 moved the comparison into a target of its own (``atpg-compare``) with a bad case. In the same
build, updated to 666b080, ``make eco-checks eco-clock-report handoff readback``, the rest of the sign-off target,
then passed in 45 minutes: every project check, the replay again (0 mismatches, 334.3 s wall), the planted and
redundant samples again, ``PASS atpg_repeat``, the clock report, the hand-off and its readback (22 of 22). The
hand-off holds the 17 pattern chunks and the coverage report in its ``SHA256SUMS``, and its 15 views of release 1.1
(GDS, netlist, LEF, pad list, MBIST sequence, Liberty and SPEF per corner, SDC per mode and the chain order) have
the sums of run 18.

``make signoff`` then ran from a clean clone of 666b080 with an empty build folder and passed in 2 hours 26 minutes,
beside the rest of the target above: the 1.0 netlist and DEF matched release 1.0, the ECO's netlist, DEF and GDS
had the sums above, the sign-off command gave SIGNOFF PASS with 31 checks passing in 57 minutes, and no project
check failed. The generator's figures equalled those of the project's build (95.43% and 93.78%, 846 patterns), the
replay had 0 mismatches (233.2 s wall), the planted sample 100 of 100 (6 only from known starts), the redundant
sample 20 of 20, ``PASS atpg_repeat``, and the readback 22 of 22. Its hand-off's ``SHA256SUMS`` equals the one of
the build above line for line.

::

    SIGNOFF PASS cpmd_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults
    FIGURE atpg_replay 17 chunks, 980183 rows, 7483934 strobes, 0 mismatches, 233.2 s wall
    PASS atpg_repeat: two runs give the same patterns, faults and report

``.ci/run`` passed from a clean clone of abd3414 with an empty HOME in 23.9 minutes, at low priority beside a
sign-off build; compiling the generator is its only new step (17 s). The later commits change no file that CI
compiles or runs except ``scripts/atpg/atpg.mk`` and the ECO make file, which ``make -n ci`` still reads.

After this run the repeat comparison became one make function that ``atpg-repeat`` and ``atpg-compare`` share,
in place of a nested make call, and the three file names are listed once. ``make atpg-compare`` passed on the
repeated files of the project's build and failed (exit 2) on the bad case's changed copy. ``make signoff`` was not
run again on that commit.

Not run
-------

- No transition-fault patterns, because capture runs at the 25 MHz test clock.
- The generator's own simulator was checked against the flush file (scan entry, 708 strobes, and the flush, 2,919
  strobes, no difference), and every pattern it wrote replayed with no mismatch on the final netlist. Its SAT
  encoding and its simulator share one three-valued semantics, and no test found by the search failed the
  simulation. No other generator was run for comparison.
