Cell-adding ECO on the routed database: DRT-1231
=================================================

The ECO stage adds cells to a routed database only where the Vt swaps leave a
hold miss. In run R3 an earlier version added hold buffers, and detailed
routing stopped twice with DRT-1231 on a scan input that the ECO had not
touched. We repeated that on copies of run R4's routed database
(``8_routed.odb`` with its ``8_eco_input.spef``), in a build folder of their
own, at 8 threads, one run at a time.

Cause
-----

Repair with an 8 ps hold margin added 39 ``BUFx2`` hold buffers in the gaps of
the taken-out fill, with every routed cell locked, and the 77 nets whose pins
changed lost their wires. Detailed routing read 991 and 924 markers after its
first two passes and stopped in the third, 1,893 s in, on the same three pins
as in run R3:

::

    [ERROR DRT-1231] Pin u_step_scheduler.fifo_block\[2\]\[7\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_display_path.g_lane\[0\].u_division_lane.rear_floored\[11\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_display_path.g_lane\[0\].u_division_lane.pixel10\[19\]$_DFF_P_/SI does not have access point

A plain ``detailed_route`` on the unchanged copy, with no cell added and the
fill in place, stopped with the same three lines after 1,897 s, so neither the
new cells nor the new fill play a part. None of the pins lacks access points
either: pin access found some for every pin (``#stdCellPinNoAp = 0``). All
three are ``SDFHx1`` inputs whose pin is an M2 bar, and the net's wire meets
the bar at a point on a gcell line (gcells are 0.57 um), away from the
preferred access point:

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - M2 bar (x, um)
     - preferred access point (x, um)
     - wire on the bar (x, um)
     - gcell line
   * - ``fifo_block[2][7]/SE``
     - ``net1596``
     - 20.083 to 21.101
     - 20.097 (M1)
     - 21.090
     - 37
   * - ``rear_floored[11]/D``
     - ``rear14[11]``
     - 96.890 to 97.042
     - 96.921
     - 96.900
     - 170
   * - ``pixel10[19]/SI``
     - ``_03119_``
     - 116.729 to 116.852
     - 116.757
     - 116.850
     - 205

A path of each wire starts at that point, a joint that the original route
left where two of its workers met. On a database whose nets are already
routed, the router runs its first three passes in incremental mode, and the
second and third rebuild every worker's nets from the existing wires. A worker
takes in a pin when a wire point of the net inside the worker lies on the pin,
and then needs one of the pin's access points inside the worker too. Lines
37, 170 and 205 all lie 2 gcells past a multiple of 7, which fits the edges of
the third pass's workers of 7 gcells, and the worker on the wire's side of
each line holds none of the pin's access points.

Two more findings explain the run time. The first pass reads 915 markers on
the unchanged copy (305 M1 and 610 M2 metal spacing), and ``drt::check_drc``
reads 339 on it (224 of them end-of-line keep-out on M2 to M4), against 0 in
run R4's last routing pass and a clean sign-off DRC. So every ECO route
reworks the whole die, at about 13 minutes a pass here.

Fix
---

``flow/eco.tcl`` now holds the cell ECO as two procedures, ``eco_open``
before the edits and ``eco_close`` after them, which the stage calls only when
its Vt swaps leave an endpoint below 0 ps of hold; the swaps stay the first
choice. ``eco_close`` legalizes the new cells with the routed ones locked,
takes the wires off every net whose pins changed, and also off every net whose
wire has a point on a gcell line inside one of its pin shapes above M1 where a
gcell beside the line holds no preferred access point of that pin. On run R4
that finds 33 nets, all on ``SDFHx1`` D, SE and SI bars, the three above among
them. The router then routes those nets afresh from access points in its
first pass. ``scripts/eco_cells.tcl`` applies the same procedures to a copy of
a routed database with a list of edits (``hold_buffer`` ahead of a pin,
``connect_spare`` for a spare cell's pins, or any command such as
``repair_timing``), and writes the database, the router's DRC report and an
extracted timing report.

Runs on copies of run R4's routed database, 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - edit
     - nets routed again
     - markers by pass
     - result
     - time
     - hold WNS FF / SS (ps)
   * - as run R3
     - 39 hold buffers (margin 8 ps)
     - 77
     - 991, 924
     - DRT-1231 in pass 3
     - 1,893 s in detailed route
     - not reached
   * - plain route
     - none
     - 0
     - 915, 915
     - DRT-1231 in pass 3
     - 1,897 s in detailed route
     - +0.7 / +2.6 as routed
   * - fix A
     - 39 hold buffers (margin 8 ps)
     - 77 + 33
     - 1,182, 946, 959, 9, 2, 2, 0
     - 0 markers, empty DRC report
     - 3,016 s to place and route (47:47 in detailed route)
     - +7.2 / +19.7
   * - fix B
     - 8 ``hold_buffer`` lines (``BUFx2`` ahead of 4 SI and 4 D pins)
     - 16 + 33
     - 1,134, 939, 964, 9, 2, 2, 0
     - 0 markers, empty DRC report
     - 2,895 s to place and route (46:06 in detailed route)
     - +5.7 / +17.8

Setup stayed at +64.6 and +64.8 ps at SS (+63.9 before) and +240.4 ps at FF
(+240.7). The timing is the flow's own extraction of each result, not
sign-off's. ``scripts/eco_cells.tcl`` took 3,093 s for fix A and 2,956 s for
fix B in all, of which 30 to 46 s to load and edit and 31 to 33 s to extract
and time.

``drt::check_drc`` reads 350 markers on fix B's written database, against 339
on run R4's own. The 12 new ones lie at 4 places (end-of-line keep-out,
end-of-line spacing, metal and corner spacing on M3 to M5) and one old one is
gone, all of the classes that it reads on run R4's signed-off layout.

What failed and what is unchecked
---------------------------------

* A first version of ``eco_close`` ran ``pin_access`` ahead of the check.
  ``detailed_route`` then kept the router's view from that moment and read
  no design of its own: 44,948 components, the database without its fill,
  and its first pass ended at 10,549 markers. That run was stopped, and the
  check now uses the access points that the routing stored in the
  database.
* A first start of ``scripts/eco_cells.tcl`` read the RVT LEF before the
  database (ODB-0176) and was stopped.
* The check looks at the preferred access point only, so it may take the
  wires off a net that another access point would have served. It does not
  look at wires that meet a pin off its access points away from a gcell line.
  Fixes A and B routed without DRT-1231.
* The stage's new-buffer branch did not run as part of a flow run, since run
  R4's swaps leave no miss. Its procedures are the ones that fixes A and B
  ran. The stage itself ran on the copy with the new ``flow/eco.tcl`` and gave
  run R4's three RVT swaps and figures (+4.5 ps hold at FF) in 36 s.
* ``connect_spare`` was not run on a routed database, because no layout with
  spare cells has been routed yet.
* Sign-off was not run on the ECO results, so their DRC rests on the router's
  count and the comparison above.
