Reproduction of release 1.0
===========================

Release 1.0 was built with ``make -j 3 signoff`` from a clean checkout of 621ad0e. A
second clean build of the same commit on a machine of the same kind, with the same thread
counts, repeated the partition's final database and its SS timing view, but not the top's
final database or either GDS.

.. list-table::
   :header-rows: 1

   * - file
     - release build
     - second build
   * - build/rib_blanker/final.odb
     - 8c3511e4f72cecce
     - 8c3511e4f72cecce
   * - build/views/rib_blanker/rib_blanker_SS.lib
     - 4f0fc24fe50dcc17
     - 4f0fc24fe50dcc17
   * - build/rib_blanker/final.gds
     - 2582b054c6eb4d96
     - f774ceb8497fe425
   * - build/sunny_rib/final.odb
     - 8e9f57c5cc58a83c
     - 3b6a4ab0328e9639
   * - build/sunny_rib/final.gds
     - 409a9af1a0308787
     - 49d9df4366465bcc

Hashes are the first 16 hex digits of SHA-256. We found two causes. KLayout writes the
time of writing into every GDS, and the top's post-route ECO removes old wires in an
order that follows memory addresses. Neither changes the design. The DEF, the netlists,
the timing views, the parasitics and the layout itself repeat.

Method
------

We cloned 621ad0e into a folder of its own, at another path than the release checkout,
and copied the release build's stage outputs into the clone's build folder. For each
stage we removed its stamp and ran its make target. Since every other stamp was current,
only that stage ran. Its outputs were compared with the release build's files, and the
release files were then put back, so that every stage read exactly the release inputs.

The flow's own thread counts were kept. Synthesis to scan stitching and the top's tree
stage run 4 threads (``-threads 4`` in the Makefile, ``set_thread_count 4`` in
flow/load.tcl). Restitching, shift hold repair, routing, the ECO and the finish stage run
8 (``BACK_OPENROAD`` in flow/back.mk and ``set_thread_count 8`` in those scripts). Every
session was bound to four cores with ``taskset``, which slows the 8-thread stages but
leaves their thread count, and so their results, alone. No step of the flow uses a time
budget, draws a random number or takes the machine's core count, and only the stage
runner reads the clock, for its run times.

Stage by stage
--------------

A result of "dates only" means that the files are equal once their time stamps are
cleared.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - file
     - release build
     - rerun
     - result
   * - rib_blanker
     - 5_abstract
     - rib_blanker_SS.lib, _TT.lib, _FF.lib, rib_blanker.lef
     - a6e53381a6400343 (SS)
     - a6e53381a6400343 (SS)
     - equal, all four
   * - rib_blanker
     - final
     - final.odb
     - 8c3511e4f72cecce
     - 8c3511e4f72cecce
     - equal
   * - rib_blanker
     - final
     - final.def, final.v
     - 72c9263d5351248a, 182e1d1f6e937638
     - same
     - equal
   * - rib_blanker
     - final
     - final.gds
     - 2582b054c6eb4d96
     - 5f006159145f271d
     - dates only
   * - rib_blanker
     - final
     - final.spef
     - 557a187507a77a43
     - 68713072b397de93
     - date line only
   * - rib_blanker
     - views
     - rib_blanker_SS.lib, _TT.lib, _FF.lib, rib_blanker.lef
     - 4f0fc24fe50dcc17 (SS)
     - 4f0fc24fe50dcc17 (SS)
     - equal, all four
   * - sunny_rib
     - 1_synth
     - 1_synth.v, 1_yosys.v
     - 80617db622e1ec3f, f14c65e5930d0516
     - same
     - equal
   * - sunny_rib
     - 2_floorplan
     - 2_floorplan.odb
     - 88bd1bb7343f6342
     - 88bd1bb7343f6342
     - equal
   * - sunny_rib
     - 3_pdn
     - 3_pdn.odb
     - 2b745ba2ece73cd8
     - 2b745ba2ece73cd8
     - equal
   * - sunny_rib
     - 4_place
     - 4_place.odb
     - da40edbec00e195a
     - da40edbec00e195a
     - equal
   * - sunny_rib
     - 4b_stitch
     - 4b_stitch.odb
     - b93d9c0834f2dd7e
     - b93d9c0834f2dd7e
     - equal
   * - sunny_rib
     - 5_cts
     - 5_cts.odb
     - 52b01cab4dbc3e84
     - 52b01cab4dbc3e84
     - equal
   * - sunny_rib
     - 6_route
     - 6_grt.odb, 6_route.odb
     - 56fdad709635870d, 31be551c731433e2
     - same
     - equal
   * - sunny_rib
     - 6_route
     - 6_route.spef
     - 6f3a52f123d8c902
     - 70709d09a9153270
     - date line only
   * - sunny_rib
     - 6_eco
     - 6_eco_shift.odb, 6_eco.txt
     - aac57a57422d7346, 4c79dbca9dfa37ba
     - same
     - equal
   * - sunny_rib
     - 6_eco
     - 6_eco.odb
     - 4956e083a4a6475d
     - 5c6fce870cf24499
     - **differs** (wire ids)
   * - sunny_rib
     - 6_eco
     - 6_eco.spef
     - 9255bfcce525dbc0
     - be240cb58a8cf4f7
     - date line only
   * - sunny_rib
     - final, from the release 6_eco.odb
     - final.odb, final.def, final.v
     - 8e9f57c5cc58a83c, fb523e2fca385f75, 591660858ab15c1d
     - same
     - equal
   * - sunny_rib
     - final, from the release 6_eco.odb
     - final.gds
     - 409a9af1a0308787
     - d27b266e6313efe3
     - dates only
   * - sunny_rib
     - final, from the rerun's 6_eco.odb
     - final.odb
     - 8e9f57c5cc58a83c
     - 3fd1295a63642cf0
     - differs (wire ids)
   * - sunny_rib
     - final, from the rerun's 6_eco.odb
     - final.def, final.v
     - fb523e2fca385f75, 591660858ab15c1d
     - same
     - equal
   * - sunny_rib
     - final, from the rerun's 6_eco.odb
     - final.gds
     - 409a9af1a0308787
     - 3b6b0769dbadb9f6
     - dates only

The rerun figures match the second build. The first stage whose output does not repeat
is the top's ECO, and within it the func session, since its shift session's database is
equal. The partition's final database repeats because its ECO found nothing to repair
and copied the routed database, so the step at fault never ran there.

The SS view of the partition exists twice. The hash 4f0fc24fe50dcc17 belongs to the
routed view build/views/rib_blanker/rib_blanker_SS.lib, which the views stage writes and
``make handoff`` copies unchanged. The file of the same name in build/rib_blanker/
(a6e53381a6400343) is the placed abstract of the 5_abstract stage, which the top's
floorplan and placement read. It was written before the partition was routed, and
nothing rewrote it afterwards. Both repeat.

GDS time stamps
---------------

KLayout's GDS writer puts the time of writing into the BGNLIB record and into every
BGNSTR record, as a modification and an access date. The flow calls it through
def2stream.py of the installed flow scripts, which writes with the default options.

.. list-table::
   :header-rows: 1

   * - GDS
     - date records
     - release build
     - rerun
     - bytes that differ
     - dates cleared, both runs
   * - rib_blanker
     - 203
     - 2026-12-24 00:12:47
     - 2026-12-24 09:38:52
     - 1,218
     - 1ddc99aa007d96d0
   * - sunny_rib
     - 229
     - 2026-12-24 01:47:43
     - 2026-12-24 11:30:08
     - 1,374
     - c860d1b8fa77fdcf

Every differing byte is an hour, minute or second field of a date record (six per
record). ``strmcmp`` finds no difference between the two partition files. The top's GDS
written from the rerun ECO database also clears to c860d1b8fa77fdcf, so the layout does
not depend on the wire numbering described below.

The time stamps also cost build time. The top's tree, route, ECO and finish stages list
build/rib_blanker/final.gds among their inputs, so any rerun of the partition's finish
changes that file and reruns about 94 minutes of top stages (the release build's
figures) even when the layout is unchanged.

ECO wire order
--------------

In the func session flow/eco.tcl collects the nets of the changed cells and the
stranded nets, removes duplicates with ``lsort -unique`` and destroys their wires in
that order before the incremental route. The list holds Tcl handles such as
``_90de39def2550000_p_odb__dbNet``, which spell the object's address byte by byte, and
the address moves from session to session with the address space layout. The database
keeps the ids of destroyed wires for reuse, so the order of removal decides which id
each new wire gets.

We replayed the removal on the release 6_eco.odb in five sessions (90 of the 91 nets,
the split clock leaf being left out) and then created one wire per net in name order:

.. list-table::
   :header-rows: 1

   * - order of removal
     - session
     - order (SHA-1)
     - new wire ids (SHA-1)
     - database written
   * - handles
     - 1
     - 101b7956
     - f6b6bd27
     - a7d2cfd328bc2adf
   * - handles
     - 2
     - d35b479a
     - ea1ff668
     - 65034bfe67825154
   * - handles
     - 3
     - ad322557
     - 848906ba
     - f3a159ea9fb264f3
   * - net names
     - 1
     - d29d6dd9
     - c37f59e7
     - 4eda26285ecac35d
   * - net names
     - 2
     - d29d6dd9
     - c37f59e7
     - 4eda26285ecac35d

The rerun of the stage behaved the same way. Its log matches the release build's apart
from run times: 40 cells added or resized, 91 nets routed again, and the same violation
count at every step of every router iteration. 6_eco.spef differs only in its date line,
and the DEF written from either database is the same (34d0f3dc8c8aef22). What differs
is the wire ids of 16 nets, which trade the ids 19005 to 44522 among themselves:

.. code-block:: text

   net        release  rerun
   net10049     19005  32315
   net10139     19304  19306
   net10129     19305  19321
   net9875      20385  19305
   net9544      27142  36811
   ...        (16 nets, all with unchanged wire lengths)

The finish stage carries the numbering into final.odb. That gave 3fd1295a63642cf0 here
and 3b6a4ab0328e9639 on the second machine, and each new session will give another.

SPEF dates
----------

``write_spef`` puts the time of writing on the ``*DATE`` line. The three SPEF files of
the flow differ only there. 6_route.spef is an input of the ECO stage and final.spef of
the views stage, so a rerun of routing or finish that changes nothing still reruns the
stages after it. The hand-off delivers sign-off's extraction when sign-off ran on the
final database, and those files carry the sign-off run's date as well (for example
``*DATE "00:15:06 Thursday December 24, 2026"``).

Changes
-------

None of these changes alters the design. Each touches a time stamp or a numbering only,
and was checked against the release build's files as noted.

.. list-table::
   :header-rows: 1

   * - change
     - files
     - outputs that change
     - check
   * - GDS dates cleared after KLayout
     - flow/gds_dates.py (new), flow/finish.tcl, flow/back.mk
     - the 24 date bytes of each BGNLIB and BGNSTR record are written as zeros, which is
       what KLayout writes with its time stamps turned off
     - release and rerun partition GDS clear to the same bytes. Truncated, empty,
       missing, non-GDS and trailing-data inputs each exit 1 with the file unchanged
   * - ECO nets sorted by name
     - flow/eco.tcl
     - wire ids of the rerouted nets in 6_eco.odb and final.odb
     - see the runs below
   * - SPEF dates cleared
     - flow/load.tcl (``write_parasitics``), flow/route.tcl, flow/eco.tcl, flow/finish.tcl
     - the ``*DATE`` line reads ``*DATE ""``
     - OpenROAD reads the partition's final.spef with the date cleared and gives the
       same SS setup and hold WNS (24.39 and 10.36 ps). A SPEF without a date line stops
       the stage
   * - hand-off listing sorted with ``LC_ALL=C``
     - flow/handoff.mk
     - order of files.txt under a locale other than C
     - not exercised, since this machine has only C locales

The ECO change was run twice on the release build's routed top. Both runs wrote the same
database, and its DEF is the release build's. Against the release numbering, 23 nets
hold other wire ids, all with their wire lengths unchanged. The logs match the release
build's apart from run times, and 6_eco.spef differs from it only in the date line.

.. list-table::
   :header-rows: 1

   * - 6_eco.odb
     - release build
     - ECO change, first run
     - ECO change, second run
   * - database
     - 4956e083a4a6475d
     - 4ca114d422949c5b
     - 4ca114d422949c5b
   * - DEF written from it
     - 34d0f3dc8c8aef22
     - 34d0f3dc8c8aef22
     - same database

All four changes are now in the flow. The SPEF change edits flow/load.tcl, which is an
input of every stage from the floorplan on, so a build folder made before it reruns both
levels from the floorplan. The 1.1 release run rebuilds 1.0 from an empty folder anyway.
The 1.1 ECO stages clear the same dates in their own GDS and SPEF files
(flow/eco_finish.tcl, flow/eco_route.tcl, flow/eco_sunny_rib.tcl). Since the design does
not change, the 1.0 figures stand, but the 1.0 top database rebuilt with the ECO change
carries the numbering by net name, not 8e9f57c5cc58a83c.

What repeats and what cannot
----------------------------

- Every database, netlist, DEF and timing view of both levels repeats today, apart from
  the top's 6_eco.odb and final.odb. The SPEF content and the GDS layout repeat as well.
- With the changes, the GDS and SPEF files and the top's 6_eco.odb and final.odb repeat
  byte for byte.
- The 1.0 release's own GDS bytes can never be made again, because they hold the time
  at which they were written. The same holds for its three SPEF files.
- The 1.0 top's 6_eco.odb and final.odb bytes hold a numbering chosen by that session's
  memory layout, and a rebuild gives them back only by chance. With the ECO change a
  rebuild gives the numbering by net name instead, with the same DEF.
- Sign-off's extraction SPEF, the logs and the reports hold run dates or run times. They
  come from the sign-off tool or describe the run, and are left as they are.
- The results hold for the flow's thread counts and the installed tools (OpenROAD 26Q2,
  KLayout 0.30.8). We did not rerun any stage with another thread count.

Not run: the partition's synthesis, floorplan, power grid, placement, stitching, tree,
route and ECO stages (the second build repeated its final database), ``make handoff``
and sign-off.
