==================================================
Run 13: register-file checks with the 10 % derate
==================================================

The register files have a typical Liberty view only, so the specification derates them by 10 % (lirone-PRI
specification, Memories, and Sizes and margins, Macro clock lead, which budgets 55 ps of macro hold). Each
mode's SDC did so with ``set_timing_derate -cell_delay`` on the two register-file cells. In OpenSTA that
option scales delay arcs only, here the clock to ``rdata_out``. The setup and hold checks of the macro
inputs are scaled by ``-cell_check``, which no constraint set, so every check into a register-file pin read
the Liberty's 50 ps in sign-off, in the own checks and in the hand-off SDCs of all three releases.

A two-cell case in ``sta`` showed it: a ``DFFHQNx1`` driving ``wdata_in[0]`` of ``fakeregfile_128x64``,
both on a 1 ns ``clk``, FF Liberty, 8 ps hold uncertainty. With the two ``-cell_delay`` lines the path end's
margin was 50.0 ps for hold and for setup. With ``set_timing_derate -early -cell_check 1.10`` and ``-late
-cell_check 1.10`` on the register file it was 55.0 ps, and ``report_checks`` printed ``55.00 library hold
time``.

Fix
===

``constraints/regfile_checks.sdc`` holds the two ``-cell_check`` lines. The sign-off configuration lists it
after each mode's SDC, ``flow/handoff_sdc.tcl`` resolves both files into each written SDC, and the report
scripts read both. The implementation flow of the three releases reads each mode's SDC alone, as before, so
that make rebuilds their layouts unchanged. ``scripts/check_clocks.tcl`` now reads the setup and hold
requirement of every timed register-file input in each mode at SS and FF and fails unless it is 55 ps. The
fault ``clocks_underated_regfile`` (one in each release's configuration) plants a copy of the constraints
without the two lines, which the check must catch at a release.

Run 13a
=======

Run 13a was a clone of ``e43690f`` beside the locked limits, with ``build/`` a link to an empty folder and an
empty HOME. ``make -j 3 views eco-views spare-views`` rebuilt the three releases' final databases and their
views from 05:08 to 08:41 UTC. The clone was then fast-forwarded to ``5cd8b7f``, which adds the check derate,
the hand-off SDCs written with it and the renewed record, and changes no stage input. Of the content hashes, only
that of release 1.1's patched source copy changed, since it holds the specification, which ``ea95098`` edits.
The copy was made again, its synthesis inputs were equal, and no layout stage ran again. ``make -j 3 release`` then ran the hand-off, the own checks, the scan and
four-state runs and the three sign-off runs from 08:41 to 09:18 (exit 0), and the three ``--release`` runs
followed in the same clone on the same databases. Routing and the finish ran at eight threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - release 1.0 final database and views
     - 06:30
     - hand-off SDCs equal to the committed ones but for the source line and the two derate lines
   * - release 1.1 (ECO) final database
     - 07:02
     - as above
   * - release 1.2 routing stage
     - 08:38
     - 46 nets routed, 10 held nets freed, 0 markers, 50,143 held, 4,419 s
   * - ``signoff run signoff/lirone_pri.toml``
     - 09:17
     - ``SIGNOFF PASS lirone_pri: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``signoff run signoff/lirone_pri_eco.toml``
     - 09:18
     - ``SIGNOFF PASS lirone_pri_eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``signoff run signoff/lirone_pri_spares.toml``
     - 09:18
     - ``SIGNOFF PASS lirone_pri_spares: 31 passed; not applicable: antenna, levels, faults``
   * - ``signoff run signoff/lirone_pri.toml --release``
     - 09:47
     - ``SIGNOFF PASS lirone_pri: 31 passed; not applicable: frozen, antenna, levels``: ``lock``, ``rebuilt``,
       ``faults`` (7 of 7, ``clocks_underated_regfile`` among them) and ``record`` (18 of 18)
   * - ``signoff run signoff/lirone_pri_eco.toml --release``
     - 09:48
     - ``SIGNOFF PASS lirone_pri_eco: 32 passed; not applicable: antenna, levels``: ``faults`` 7 of 7,
       ``record`` 18 of 18
   * - ``signoff run signoff/lirone_pri_spares.toml --release``
     - 09:57
     - ``SIGNOFF PASS lirone_pri_spares: 32 passed; not applicable: antenna, levels``: ``rebuilt`` 8 of 8,
       ``faults`` 9 of 9, ``record`` 18 of 18

Slack in ps, the worse of ``func`` and ``shift``, TNS 0 everywhere. Setup at SS and TT and hold at SS and TT
are unchanged in every release, since no register-file pin is the worst there.

.. list-table::
   :header-rows: 1

   * - Release
     - Hold at FF, before
     - Hold at FF, run 13a
     - Worst register-file hold at FF, run 13a
     - Worst register-file setup at SS, run 13a
   * - 1.0
     - +3.62 (``u_dump.clear_entry_q[5]``)
     - +3.24 (``u_model.u_table.u_macro/waddr_in[3]``)
     - +3.24 (+8.24 without the derate)
     - +257.59 (``u_lane[3]`` bank A ``raddr_in[1]``)
   * - 1.1
     - +2.55 (``u_dump.push_last_q``)
     - +2.55
     - +3.27
     - +257.60
   * - 1.2
     - +2.42 (``vis_valid``)
     - +2.42
     - +3.32
     - +257.61

Sign-off's hold report at FF shows ``0.0550 library hold time`` on the model table's ``waddr_in[3]``. The
register-file figures are the clock check's. On release 1.0 its +3.24 ps is sign-off's worst hold at FF
(3.239 ps), at the same pin. The worst register-file hold is on the model table's address pins, which may
take hold buffers, and the sliced data nets of the banks hold more. The clock check read 55 ps at all 718
timed register-file inputs (64 data, 7 read and 7 write address bits and the two enables of each bank, and
78 of the model table; the write masks are tied) in both modes at SS and FF on all three databases. Run with
``constraints/func.sdc`` alone on release 1.0's database, the same check read 50 ps at all 718 and failed
with ``register-file hold check at ... reads 50.00 ps, not the derated 55.00 ps``.

Release 1.0's worst hold at FF moved from +3.62 to +3.24 ps, so ``runs/signoff.csv`` took the new figure from
``signoff run signoff/lirone_pri.toml --only timing --record`` on run 13a's release 1.0 database. Releases
1.1 and 1.2 keep their recorded figures.

The final DEF files could not be compared with those of runs 07b, 10a and 11a, whose builds were on another
machine. The three releases' resolved hand-off SDCs, whose port delays carry the clock arrivals of the
layout, equal the committed ones apart from the derate, the ``rebuilt`` check held the Liberty views, LEF,
pin order and spare list equal to the committed ones, and every sign-off figure in ``runs/signoff.csv``
matched within the record's tolerance. The DEF files' SHA-256 sums are ``6ccb0058...`` (release 1.0),
``6c0b6261...`` (1.1) and ``a3666045...`` (1.2). The release 1.2 coverage stays OPEN, as in run 11a.

Not run: a new implementation with the derate in the flow's own constraints. The flow repaired hold on the
register-file address and control pins against 50 ps with a margin of 10 ps, and the released layouts hold
the derated checks with 3.2 ps to spare. A new implementation should read ``constraints/regfile_checks.sdc``
in its stages as well.
