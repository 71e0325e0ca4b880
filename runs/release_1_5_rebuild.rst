Runs 30 and 31: release 1.5 rebuilt without the unread settings
===============================================================

The layout settings carried four Metal5 core-mesh values (``mesh_width``,
``mesh_pitch``, ``mesh_offset_vdd`` and ``mesh_offset_vss``) that no stage
read. The power grid stage builds the core grid from the Metal1 rails and
the TopMetal1 straps and takes only ``mesh_layer`` and the macro strap
settings, for the straps over the SRAMs; the VSS offset of 56.7 um, 15 rows
from the core's lower edge, lay on a VDD rail, against the comment above
it. A search of every ``set`` in the settings, the flow's scripts and the
Makefile's variables for a reader found no other unread layout setting. The
make include of the tools named the four tools in variables that nothing
read either. Commits 1aab152 and 10b5154 deleted both groups.

Nothing read them, so no test could fail before the change. The check is
that the rebuilt layouts are the released ones.

Run 30 was ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads in a fresh
clone of commit 10b5154 beside the locked files, with an empty build folder.
It was cut off about 150 minutes in, in the routing step of the requirement
outline's ECO sign-off, when its machine was shut down, and its build folder
and log went with the machine. What its log showed until then, as read while
it ran: the base layouts' final DEF and netlist equal to release 1.3's
(``release_1_3_layouts.sha256``), the grade's sign-off SIGNOFF PASS (29
passed) with its rows of ``signoff.csv`` unchanged by ``--record``, and every
own check of the grade passed and failed on its bad inputs.

Run 31 is the same command in a fresh clone of commit 9150c11 (commit
10b5154 and two commits of documents) beside the locked files, with an empty
build folder, on the new machine.

Results
-------

Run 31 exited 0 after 154 minutes: the flows and views of all five layouts
in 17 minutes, then the grade's sign-off and checks (45 minutes), the
requirement outline's ECO layout (50) and the compact outline's (42), one
after the other.

- Base layouts: ``make check-start`` found the final DEF and netlist of both
  outlines equal to release 1.3's (``release_1_3_layouts.sha256``).
- Sign-off: SIGNOFF PASS for the grade (29 passed) and for both ECO layouts
  (30 passed each, the frozen check included). With ``--record``,
  ``signoff.csv`` came out unchanged for all three: every recorded figure
  equals run 29's (grade setup +1.107 ns, hold +0.073 ns, workload 51.27 mW,
  57,685 synthesized cells).
- Own checks: all passed and each failed on its bad inputs. The grade's
  path classes (``build/flow_122m/classes/final.tsv``) are byte for byte
  ``classes/run29.tsv``: recursions +1.781 to +2.235 ns, read offsets
  +0.895 ns or more. Its abstract equals release 1.4's in the requirement's
  outline (471 pins). Longest read wire 54.3 um, largest 30.07 fF; idle
  power 1.883 mW.
- The kit's extra DRC rules passed on all three (2,704, 2,948 and 2,520 s),
  and the strict antenna check found no marker (1,339, 1,717 and 1,378 s).
  The density rules failed only TopMetal2's global rule TM2.c on each, as
  listed in ``signoff/pending``.

``release_1_5_layouts.sha256`` holds the sha256 sums of the final DEF,
netlist and abstract LEF of run 31's five layouts. To compare them with
release 1.5 itself, a fresh clone of commit 4cac829 built the grade and
the two ECO layouts (with their bases) to their final DEF on 8 threads,
without sign-off: the final DEF, netlist and abstract LEF of all five
layouts are those of run 31, byte for byte.

============================================ ======================= =======================
Comparison with the released layouts         Run 29 (release 1.5)    Run 31
============================================ ======================= =======================
Base layouts' final DEF and netlist          Equal to run 21's       Equal to run 21's
Grade's final DEF and netlist                Built by 4cac829        Equal to 4cac829's
ECO layouts' final DEF and netlists          Built by 4cac829        Equal to 4cac829's
Figures in ``signoff.csv``                   Recorded                Unchanged
Grade's path classes                         ``classes/run29.tsv``   Byte for byte equal
Grade's abstract against release 1.4's       Equal, 471 pins         Equal, 471 pins
Overflow: grade, requirement, compact        13, 7, 17 edges         13, 7, 17 edges
============================================ ======================= =======================

``signoff run signoff/sfbc_decoder_122m.toml --release -j 6`` then ran on
run 31's build, alone, in 37 minutes: SIGNOFF PASS, 30 passed, the record
check included (the RTL check left 940 of 29,198 compare points to random
cycles, as in run 29).

The sign-off's closing lines in run 31::

  SIGNOFF PASS sfbc_decoder_122m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sfbc_decoder_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sfbc_decoder_compact_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sfbc_decoder_122m: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Not compared between the runs: the GDS files, whose date records differ
from run to run, and the Liberty and SPEF views, which are written from the
compared DEF files by the same scripts.
