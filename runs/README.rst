====
Runs
====

Releases
========

A release is named by the commit whose clean ``make signoff`` run signed it off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
   * - 1.0
     - ``89ba3cf`` (flow and RTL of ``dbd9eac``)
     - route-i
     - ``SIGNOFF PASS``, 27 checks passed; ``--release`` 28 passed
   * - 1.1
     - ``e567ede``
     - route-n
     - ``SIGNOFF PASS``, 28 checks passed, own checks passed, one make call from an empty build; ``--release`` 29 passed
   * - 1.2
     - ``667c33f``
     - route-o and eco-o2
     - ECO: ``SIGNOFF PASS``, 29 checks passed (``frozen`` included), own checks passed, two make calls in one build
   * - 1.3
     - ``a621b2e`` (flow inputs of ``4b11133``)
     - route-p
     - ``SIGNOFF PASS``, 28 checks passed, own checks passed, one make call from an empty build; ``--release`` 29 passed; cell target and starting utilization missed (pending)
   * - 1.4
     - ``07b59fc``
     - route-q
     - ``SIGNOFF PASS``, 28 checks passed, own checks passed, one make call from an empty build; ``--release`` 29 passed; cell target missed (pending)

Table of runs
=============

Every run below is on the complete RTL. Slack is setup slack in ``func`` at SS, with 5% derates
and 35 ps uncertainty, after the last repair of the stage reached: ideal clocks up to placement,
propagated clocks with placement estimates after the clock tree, global-route estimates after
global route. Hold is the worst hold slack of the same point at FF. Cells are placed cells
without taps. Utilization is the placer's design area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Entries
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - place-32c
     - ``cfe8744``
     - 32
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 71,109
     - 54%
   * - ci-1
     - ``0061843``
     - 24
     - global placement (stopped by check_setup)
     - 
     -
     - not run
     - not run
     - not run
     -
     -
   * - place-24a
     - ``ec6dad5``
     - 24
     - placement
     - -783.9
     - -1567.7
     - not run
     - not run
     - not run
     - 60,913
     - 53%
   * - place-24b
     - ``d9c3b3a``
     - 24
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 60,929
     - 53%
   * - ci-2
     - ``e217e1c``
     - 24
     - global placement, early check, floorplan check (all pass)
     -
     -
     - not run
     - not run
     - not run
     -
     - 52.95%

   * - ci-3
     - ``bad7ee5`` and the new bench
     - 24
     - CI (failed: the mutant row in ``signoff/pending`` no longer failed)
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - ci-4
     - ``caa5326``
     - 24
     - CI, clean clone, 12 minutes (pass)
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - ci-5
     - ``b4ee8df``
     - 24
     - CI, clean clone, 14 minutes (pass)
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - cts-a
     - ``caa5326``, stock trees
     - 24
     - clock tree and repair
     - +4.6
     - 0.0
     - +6.5
     - not run
     - not run
     - 72,872
     -
   * - cts-b
     - ``caa5326``, no span limit
     - 24
     - clock tree, mode repair
     - -8.0
     - -11.7
     - -2.4
     - not run
     - not run
     -
     -
   * - cts-e
     - ``675c06c``
     - 24
     - clock tree, mode repair, global route
     - -57.7
     - -2864.1
     - -44.4
     - 0
     - not run
     -
     -
   * - route-d
     - ``caa5326`` to the tree, ``675c06c`` after
     - 24
     - detailed route, fill, GDS
     - -48.3
     - -1875.4
     - -51.6
     - 0
     - 0
     -
     -
   * - route-f
     - ``b4ee8df``, PLACE_DENSITY 0.55
     - 24
     - global route
     - -38.1
     - -811.8
     - -7.2
     - 0
     - not run
     - 63,312
     - 56.3%
   * - route-g
     - ``b06e4e9`` to detailed route, ECO of ``23a9b05``, sign-off at ``da3f90b``
     - 24
     - detailed route, ECO, fill, GDS, ``make signoff`` (extracted: setup -434 ps, hold -266 ps)
     - -38.1
     - -811.8
     - -7.2
     - 0
     - 0
     - 71,677
     - 59.4%
   * - ci-7, ci-8
     - ``23a9b05``, ``c85de60``
     - 24
     - clean-clone CI, 12.6 and 13.1 minutes
     -
     -
     - not run
     - not run
     - not run
     -
     -

   * - route-h
     - ``39067b4`` to ``246e1c9``
     - 24
     - sign-off (``make signoff``), ECO with a second round
     - +17.7
     - 0.0
     - +7.6
     - 0
     - 0
     - 66,673
     - 57.7%
   * - ci-10, ci-11
     - ``246e1c9``, ``62d4b1a``
     - 24
     - clean-clone CI, 12.9 and 15.1 minutes
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - ci-12
     - ``dbd9eac``
     - 24
     - clean-clone CI, 13.5 minutes
     -
     -
     - not run
     - not run
     - not run
     -
     -
   * - route-i
     - ``ba6363d`` to ``dbd9eac``
     - 24
     - sign-off (``make signoff`` in a clean clone), SIGNOFF PASS
     - +12.9
     - 0.0
     - +5.5
     - 0
     - 0
     - 66,771
     - 57.8%
   * - base-j
     - ``89ba3cf``
     - 24
     - release 1.0 built again to global route (detailed route and ECO in a record of their own)
     - -14.4
     - -33.9
     - +6.7
     - 0
     -
     - 66,620
     -
   * - place-j0
     - ``89ba3cf``, logic mapped to RVT only
     - 24
     - placement
     - -3.1
     - -9.4
     - not run
     - not run
     - not run
     - 63,880
     - 56.1%
   * - cts-j1
     - ``89ba3cf`` placement, hold repair with hold cells
     - 24
     - clock tree and mode repair (slack after the tree stage)
     - +2.2
     - 0.0
     - +8.6
     - not run
     - not run
     - 65,184
     -
   * - grt-j2
     - ``bcfeec5``
     - 24
     - global route
     - -34.2
     - -200.8
     - +1.7
     - 0
     - not run
     - 63,005
     - 55.8% at placement
   * - route-k
     - ``acc8624``
     - 24
     - release 1.1, clean ``make signoff``: stopped with the machine in the second ECO round's route (``route-k.rst``)
     - -54.6 after the ECO route
     -
     - +3.6 (shift FF)
     - 0
     - 0 (detailed route and ECO route)
     -
     -
   * - route-l
     - ``6a104a2``
     - 24
     - release 1.1, clean ``make signoff`` in 3 h 24 min: ``SIGNOFF FAIL`` (slack, electrical) (``route-l.rst``)
     - -52.4 at sign-off
     -
     - -12.2 (shift FF)
     - 0
     - 0 (detailed route and both ECO routes)
     - 63,116
     -
   * - route-l2
     - ``bd87338`` on route-l's routed database
     - 24
     - ECO loop on route-l's databases: -66.5, -53.6, +15.0 after round 3; ``SIGNOFF FAIL`` on shift hold and slew (``route-l2.rst``)
     - +13.9 at sign-off
     -
     - -13.1 (shift FF, sign-off)
     - 0
     - 0
     -
     -
   * - route-m
     - ``4c2fc2a``, then ``2517e44`` from the ECO
     - 24
     - release 1.1, ``make signoff`` in two make calls (the first stopped on GRT-0703 in the ECO); closing check -7.0, +13.8, +15.2 ps after rounds 1 to 3, slew -42.7 ps throughout (``route-m.rst``)
     - +15.4 at sign-off
     -
     - +6.0 (sign-off); slew: 6 pins over 320 ps
     - 0
     - 0 (detailed route and the ECO routes)
     -
     -
   * - route-n
     - ``e567ede``
     - 24
     - release 1.1, clean ``make signoff`` in one make call, 5 h 2 min: ``SIGNOFF PASS``, own checks passed; closing check -65.5, -53.5, +14.4 ps after rounds 1 to 3 (``route-n.rst``)
     - +14.4 at sign-off
     -
     - +5.1 (sign-off)
     - 0
     - 0 (detailed route and the three ECO routes)
     - 63,141
     -
   * - route-o
     - ``178a81c``
     - 24
     - release 1.1's sources with the flow of ``059efc0``, clean ``make signoff`` in one make call, 2 h 58 min: ``SIGNOFF PASS``, own checks passed; closing check met every mode after round 1 (``eco-o.rst``)
     - +12.4 at sign-off
     -
     - +5.0 (sign-off)
     - 0
     - 0 (detailed route and the ECO route)
     - 63,132
     -
   * - eco-o
     - ``6b6aaae`` on route-o's build
     - 24
     - release 1.2's scan shift gating ECO, ``make eco_signoff``: ``SIGNOFF FAIL`` on ``frozen`` alone (a start cell moved one site), 28 checks passed, own checks passed; sign-off clocks 10,588 registers in shift (``eco-o.rst``)
     - +15.2 at sign-off
     -
     - +5.0 (sign-off, every mode, shift on every flop)
     - 0
     - 0 (both ECO routes)
     - 63,380
     -
   * - route-p
     - ``4b11133`` to ``67b48c1``
     - 24
     - release 1.3 (requeue select's start index, scan shift gating in ``rtl/``), clean ``make signoff`` in one make call: 5 h 14 min, ``SIGNOFF PASS``, own checks passed (the starting utilization open); closing check -41.7, +14.7 ps after rounds 1 and 2 (``route-p.rst``)
     - +14.7 at sign-off
     -
     - +5.9 (sign-off)
     - 0
     - 0 (detailed route and the ECO routes)
     - 63,677
     -
   * - route-q
     - ``07b59fc``
     - 24
     - release 1.4 (one lowest-ready search per bank in the requeue select), clean ``make signoff`` in one make call: 4 h 21 min, ``SIGNOFF PASS``, own checks passed, starting utilization 50.957%; closing check -55.8 ps and a slew miss, +14.8 ps after rounds 1 and 2 (``route-q.rst``)
     - +14.8 at sign-off
     -
     - +5.4 (sign-off)
     - 0
     - 0 (detailed route and the ECO routes)
     - 63,736
     -
   * - place-q
     - ``67b48c1`` with one search on the chosen request (scratch copy)
     - 24
     - placement: 54,628 synthesized cells, starting utilization 50.957% (``route-p.rst``)
     - +2.4
     - 0.0
     - not run
     - not run
     - not run
     - 62,029
     - 56.1%
   * - ci-17
     - ``f6cb545``
     - 24
     - ``.ci/run`` in a clean clone, empty environment: failed on the starting utilization (51.005%), 14.9 min
     -
     -
     -
     -
     -
     -
     -
   * - ci-18
     - ``67b48c1``
     - 24
     - ``.ci/run`` in a clean clone, empty environment: passed, 15.8 min (the utilization listed as open)
     -
     -
     -
     -
     -
     -
     -
   * - ci-19
     - ``f667c83``
     - 24
     - ``.ci/run`` in a clean clone, empty environment: passed, 12.3 min
     -
     -
     -
     -
     -
     -
     -
   * - ci-20
     - ``89668e1``
     - 24
     - ``.ci/run`` in a clean clone, empty environment: passed, 12.8 min, starting utilization 50.957% with nothing listed
     -
     -
     -
     -
     -
     -
     -
   * - eco-x4
     - ``89ba3cf`` ECO database, ECO route of ``acc8624``
     - 24
     - base-j's ECO route in one session with the grid-line pin nets stripped (``base-j.rst``)
     - not read
     -
     -
     -
     - 0
     -
     -

Records:

- `FAST_ENTRIES and the reset bound <place-24.rst>`_ (place-32c, ci-1, place-24a, place-24b)
- ``place-24b-endpoints.txt``: worst endpoints and the worst ``clk`` path of place-24b
- `Clock tree: from stock trees to leaf gates <cts.rst>`_ (cts-a to cts-e)
- `First global and detailed route <route.rst>`_ (route-d, route-f, route-g and its ECO and
  sign-off, eco-g2)
- `Closure by class: route-h against route-g <route-h.rst>`_ (route-h, its ECO and sign-off)
- `route-i: make signoff from an empty build <route-i.rst>`_ (the clean run, its ECO, sign-off
  and release run)
- `Static IR drop, route-i <ir-i.rst>`_ (shift and full-load reports with drop maps)
- `Hand-off views, route-i <views-i.rst>`_ (the views read as integration would)
- ``route-i.signoff.csv``: the figures that ``signoff run --record`` wrote for route-i (release
  1.0); ``route-n.signoff.csv`` route-n's (release 1.1); ``route-p.signoff.csv`` route-p's
  (release 1.3); ``signoff.csv`` holds route-q's (release 1.4)
- `base-j: where the cells and the power of 1.0 go <base-j.rst>`_ (base-j, place-j0, cts-j1,
  the changes that followed, and the cause of the ECO route stop with eco-x4)
- `grt-j2: the 1.1 changes to global route <grt-j2.rst>`_ (cells, power and timing against base-j)
- `route-k: the clean make signoff of release 1.1 <route-k.rst>`_ (the run did not end)
- `route-l: the second clean make signoff of release 1.1 <route-l.rst>`_ (sign-off failed; cells,
  power by group and the misses against 1.0); ``route-l.signoff.csv``: its recorded figures
- `route-l2: route-l's build with the ECO loop <route-l2.rst>`_ (setup closed in three rounds)
- `route-m: the third make signoff of release 1.1, in two make calls <route-m.rst>`_ (the gated
  shift session, the ECO stop on GRT-0703, the slew pin that the loop could not close)
- `route-n: release 1.1, signed off in one make call <route-n.rst>`_ (the slew split at work,
  the long net that took two more setup rounds, cells by origin and power by group against 1.0)
- `route-o and eco-o: release 1.2, the scan shift gating ECO <eco-o.rst>`_ (route-o's clean run
  with ``059efc0``, repeatability of the stages, the ECO stage and its hold repair, sign-off of
  the ECO, the test-mode bench and the mutants); ``route-o.signoff.csv``: route-o's recorded
  figures
- `route-p: release 1.3, the requeue select's start index in a new run <route-p.rst>`_ (the bug
  and its bench, the mutant it answered, the flow's stages, closing rounds and sign-off);
  ``eco-o2.signoff.csv``: the figures recorded before route-p (release 1.1's configuration and
  release 1.2's ECO)
- `route-q: release 1.4, the requeue select with one search, in a new run <route-q.rst>`_ (the
  equivalence of the two selects, the flow's stages, closing rounds and sign-off against route-p)

Notes
=====

- ci-2 is a clean clone run of ``.ci/run`` (31 minutes): bench 17 of 17, mutants 25 of 30 (open),
  early check on the global placement with ``sdc``, ``constrained`` and ``exceptions`` passing in
  every mode, and the floorplan check passing. Its utilization is at global placement.
- Synthesis of the same inputs gave 54,919 cells in one run and 54,975 in another, so it does not
  yet repeat exactly. The cause is not found.

Checks seen to fail
===================

The project's own checks were each run once on a bad input:

- ``flow/check_floorplan.tcl`` exits 1 on a settings copy with ``MAX_ROUTING_LAYER := M8``
  ("FAIL settings routing range") and on a chain report with one length raised by one
  ("FAIL chain structure: chain 2 in the report differs from the database"). Its routing-layer
  rule fails on a copy of eco-g2's final database in which one signal net's wire was replaced by
  a segment on M8 ("FAIL routing layers: signal net _00000_ is routed on M8").
- The place stage exits 1 on an SDC line that names a missing pin ("names 2 objects that do not
  exist"), on a payload macro moved onto its neighbour ("overlaps", "runs under"), and on an SDC
  with only a clock (13,417 unconstrained items). ci-1 above is a real instance of the
  unconstrained-endpoint check.
- ``model/run_models.sh`` exits 1 when a model reports an error, and each model invariant was
  broken once on purpose (the specification lists the cases).
- ``tests/scan_shift`` (``make scan_shift``) fails on netlist copies with two links of chain 5
  swapped ("SCAN SHIFT FAIL 4124 mismatches"), with chain 9 cut and fed from chain 10, with chain
  14 one flop short ("chain 14 scan_out is 0, expected 1 from position 660"), with a group-1 flop
  clocked by a group-2 gate ("changed at an edge that clocked group 2 only"), and with the nets
  ``group_te[1]`` and ``group_te[2]`` swapped ("group test enables are 0100 in ring state 1").
- ``tests/mbist`` (``make mbist_netlist``) fails when a fault sits in all four table copies
  while the run expects a clean result ("MBIST_STATUS reads 0001000f, expected 00010000"), and
  on a wrong expected fail bit ("reads 00010004, expected 00010008").
- ``tests/reset`` (``make reset_four_state``) fails on a netlist copy whose ``disp_ready`` flop
  lost its reset ("RESET FAULT at 3750 ps: disp_ready is x").
- ``flow/check_slvt.tcl`` fails with its limit set to 0.1% on the clock-tree database of cts-a
  (0.129% SLVT). ``flow/port_skew.tcl`` fails with a bar of 1 ps ("lies 22.5 ps from the clock
  mean, bar 1.0 ps"). ``flow/power_ir.tcl`` fails on a missing VCD, on a VCD that annotates 2 of
  283,722 pins, on a VCD with a 2.5 ns clock, and with a 0.1% limit.

- ``flow/check_views.tcl`` (``make check_views``) fails when the OCV derate does not reach the
  model: with the late derates set to 1.0 in a scratch copy, on views written from base-j's
  ECO-routed database, it stopped with "the OCV derate did not change the setup check of
  disp_valid[0] (132.8 ps before, 132.8 ps after)". With the script as committed the same views
  passed, func SS 124.9 ps with the derate against 132.8 ps without.
