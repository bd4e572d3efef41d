===================================================
Run 12: all three releases from a clean checkout
===================================================

Runs 12a and 12b ran ``make -j 3 release`` in a clean clone of the repository beside the locked limits, so
that the ``lock`` check is judged, with ``build/`` a link to an empty folder and an empty HOME. Nothing moved
the clone while make ran. Routing and the finish ran at eight threads, the other stages at four, as in runs
07b, 10a and 11a.

Run 12a: stopped at release 1.1's hand-off
==========================================

Run 12a was a clone of ``f39f9f6``. It rebuilt release 1.0 and ended ``SIGNOFF PASS lirone_pri: 30 passed``
(29 in run 10b, where no locked folder lay beside the clone; ``lock`` passed here), and ran the ECO's stages
to release 1.1's final database. ``make eco-handoff`` then stopped 1 hour 46 minutes in:

::

    make[1]: *** No rule to make target 'spares/spares.mk'.  Stop.
    make: *** [eco/eco.mk:193: eco-handoff] Error 2

The hand-off of release 1.1 runs a sub-make in release 1.1's own root, ``build/eco/root``, whose links
``eco/eco.mk`` makes. Since ``d54b60a`` the Makefile includes ``spares/spares.mk``, which that root did not
link. The working checkout's root was made before ``d54b60a`` and its hand-off did not run again from an
empty folder, so run 11a did not meet it, and ``make ci`` does not reach the hand-off. ``381da5b`` links ``spares/`` there too; it changes
no stage script.

The same clone was then resumed as a probe, not as a release run: with ``spares/`` linked by hand into its
release 1.1 root and ``make -j 3 release`` run again at the lowest priority, release 1.0 ended ``SIGNOFF PASS
lirone_pri: 30 passed`` and release 1.1 ``SIGNOFF PASS lirone_pri_eco: 31 passed``, so the hand-off stage
passes once the link is there. Its routing session of the spare tie nets was then ended by the kernel's
out-of-memory killer (17.8 GB), while run 12b's routing and three DRC-only draws ran beside it; it was not
started again.

Run 12b: the release run
========================

Run 12b was a clone of ``381da5b``, started at 18:35 UTC with ``make -j 3 release`` and ended at 21:56 with
exit 0, 3 hours 21 minutes later. ``signoff run signoff/lirone_pri_spares.toml --release -j 4 --out
build/signoff/spares_release`` ran in the same clone on the same database, started when make reached
release 1.2's sign-off run and beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - release 1.0 final database
     - 19:43
     - final DEF equal, byte for byte, to run 07b's
   * - ``signoff run signoff/lirone_pri.toml``
     - 20:10
     - ``SIGNOFF PASS lirone_pri: 30 passed; not applicable: frozen, antenna, levels, faults``, ``lock`` and
       ``record`` (18 of 18) among them
   * - release 1.1 (ECO) final database
     - 20:13
     - routing stage: 331 nets routed, 78 held nets freed, 0 markers, 1,519 s; final DEF equal to run 10a's
   * - ``signoff run signoff/lirone_pri_eco.toml``
     - 20:41
     - ``SIGNOFF PASS lirone_pri_eco: 31 passed; not applicable: antenna, levels, faults``, frozen included
   * - release 1.2 spare stages: unfill, place, tie
     - 20:27
     - 468 cells in 36 groups, placement report equal to run 11a's
   * - release 1.2 routing stage
     - 21:17
     - two sessions, 46 nets routed, 10 held nets freed, 0 markers, 50,143 held, 3,019 s; final DEF equal to
       run 11a's
   * - fill, finish, views, hand-off, own checks, scan and four-state runs
     - 21:23
     - spare list equal to ``handoff/release-1.2/lirone_pri_spares.txt``; every own check passes except the
       spare check's coverage (OPEN, 87 cells, worst 27.59 um, ``signoff/pending``)
   * - ``signoff run signoff/lirone_pri_spares.toml --release`` (beside the next row)
     - 21:48
     - ``SIGNOFF PASS lirone_pri_spares: 32 passed; not applicable: antenna, levels``: ``lock``, ``frozen``,
       ``rebuilt`` (8 of 8), ``faults`` (8 of 8) and ``record`` (18 of 18) among them
   * - ``signoff run signoff/lirone_pri_spares.toml``
     - 21:56
     - ``SIGNOFF PASS lirone_pri_spares: 31 passed; not applicable: antenna, levels, faults``

The frozen check of release 1.2 counted 468 cells added (goal at most 936), none moved, removed or resized,
and 46 nets rerouted (goal at most 72), with ports, pins, pin order, outline, placement, clock tree and
netlist unchanged apart from the listed spare cells. ``lock`` compared the locked file in each of the four
runs. The own checks passed on all three databases: slices, clocks in both modes at both corners, Vt mix,
floorplan and scan (release 1.2: 72 tied spare flip-flops left out), the scan shift of all 16 chains and the
four-state run; release 1.2's spare check reported coverage as OPEN, as in run 11a.

The final DEF files of all three releases are equal, byte for byte, to those of runs 07b, 10a and 11a in the
working checkout's build, so every figure of those runs holds for this one: release 1.2's slack, power, IR
drop, utilization and the rest are in ``runs/r11_spares.rst``. The GDS files were not compared (their bytes
differ); the release run's own DRC draw read run 12b's GDS, and the DRC-only draws run 11a's.
