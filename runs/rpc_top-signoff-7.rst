============================
Top sign-off 7: SIGNOFF PASS
============================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit f45fc4c with an empty
build folder and an empty HOME, from 14:10 to 16:08 UTC on 2026-12-21 (118 minutes; the clean-clone CI run of the
same commit shared the machine for its first 50). It laid out Tile route 3 and Top route 5 again: the final DEF
of each level is byte for byte the one that the CI run built. The top's whole sign-off ended in SIGNOFF PASS
after 72 minutes, the first at the top. ``runs/rpc_top-signoff-7.txt`` holds the check lines as printed, and
``runs/signoff.csv`` its figures. The tile's run is Tile sign-off 5.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 4338 s
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
           note: 227361 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PASS rpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   make signoff: failed: flat-timing

.. list-table::
   :header-rows: 1

   * - Figure
     - Top sign-off 5 (638a2f8)
     - Top sign-off 7 (f45fc4c)
     - Target
   * - Verdict
     - FAIL on DRC
     - PASS
     - PASS
   * - Worst setup slack, SS
     - 11.3 ps
     - 14.6 ps, ``src_data[115]`` into ``u_source.beat_data_q[115]``
     - not negative
   * - Worst hold slack, FF
     - 5.8 ps
     - 5.5 ps, ``disp_stall`` into ``u_frame.stall``
     - not negative
   * - Shift mode, setup at SS and hold at FF
     - 505.8 ps, 5.8 ps
     - 503.3 ps, 5.5 ps
     - not negative
   * - Static drop, VDD and VSS
     - 1.52% and 1.78%
     - 1.79% (12.5 mV) and 1.88% (13.1 mV), both at ``g_lane[15]``
     - 2.0%
   * - Both levels, VDD and VSS (``make check-targets``)
     - 1.82% and 2.08%
     - 2.095% and 2.181%
     - 2.5%
   * - Power at TT (estimate)
     - 263.3 mW
     - 262.4 mW
     -
   * - Standard-cell area and cells
     - 10,182 um2
     - 9,965 um2, 58,832 cells
     -
   * - Hold buffers (``make hold-buffers-top``)
     - 12,971, 1,077 um2
     - 11,297, 939.0 um2
     - by cause
   * - Mutants
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - 85% and 70%
   * - DRC
     - 320 markers of two rules in 330 of 1,650 windows
     - no marker in 330 of 1,650 windows
     - no marker

Every other check of the sign-off passed, gate-level simulation, levels, goals and the four planted faults
included. The one mutant that survives, bit 3 of ``u_source.stripe_q`` stuck at 0, changes no output of the
receiver: ``make proof-stripe-mutant`` proves it by k-induction, and the proof fails with a counterexample when
the bit is held at 1 instead (``formal/README.rst``). Both ran in this run.

The project's checks
====================

Every check of the project passed except flat timing at SS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed checks and database checks of both levels
     - pass: no overflow, no router violation, no antenna net, no open, every supply pin joined; the database
       check fails on each of its three planted faults
   * - ``make clock-tile``
     - pass: 211.5 to 222.3 ps at SS, skew 10.8 ps (9.1 ps at FF)
   * - ``make clock-top``
     - pass: ``clk`` insertion 576.5 ps and core skew 71.7 ps at SS (39.5 ps at FF), tile pins by 319.9 ps,
       ``cfg_clk`` 145.7 ps; fails with a delay cell at a tile's clock root
   * - ``make check-targets`` and its 19 faults
     - pass, 35 items; each fault caught
   * - ``make flat-timing``
     - **fail** at func SS: 22 hold slacks of the last tile's east chain differ by up to 13.2 ps, as in Flat
       timing 2; func TT and FF within 9.3 and 8.4 ps; shift within 5.6 ps at every corner; the check fails on
       the typical view at FF
   * - ``make scan-shift``
     - pass, 35 of 35 chains; a moved scan input fails chain 32 alone
   * - ``make reset-x``
     - pass; fails on the unreset ``out_valid``
   * - ``make equiv-tile``, ``make equiv-top``
     - both routed netlists equivalent with the RTL
   * - ``make hold-buffers-top``
     - 11,297 buffers: 6,327 on SRAM inputs, 716 on scan hops, 661 on top ports, none on tile chain hops, 3,593
       others; fails on a netlist without hold buffers and on an unparsed line
   * - ``make handoff-collect``
     - pass, 23 files
   * - ``make proof-stripe-mutant`` and its broken case
     - pass; the broken case fails with a counterexample

The clock of the flat block grew from 47.9 ps of skew and 571.5 ps of insertion on Top route 4 to 71.7 ps and
576.5 ps; its earliest core flop is now in the reset tree, at 504.8 ps, and its latest in the crossbar.
The hold buffers fell from 12,971 to
11,297 with the new layout. Neither change was looked into further, as both stay inside their limits.

DRC beyond the drawn windows
============================

The deck runs on a fifth of the top's 1,650 windows of 10 um, drawn anew with each ``--seed``.
``scripts/drc_windows.py`` finds which window each drawn clip is, and fails on a die that does not split into the
given number of windows (seen with ``--total 1000``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Result
     - Windows
   * - default
     - this run, ``build/signoff-top``
     - pass, 0 markers outside the stock rules
     - 330
   * - ``--seed 2``
     - ``signoff run signoff/rpc_top.toml --only drc --seed 2 -j 14`` in this run's folder after the release
       runs, 2,990 s
     - pass, 0 markers outside the stock rules
     - 330, 143 not in the default draw
   * - ``--seed 3``
     - ``signoff run signoff/rpc_top.toml --only drc --seed 3 -j 4`` in the clean-clone CI run's folder of commit
       f45fc4c, 8,621 s
     - pass, 0 markers outside the stock rules
     - 330, 100 in neither draw before it

The three draws together checked 573 of the 1,650 windows (34.7%); the rest of the die is unchecked. Seed 3
ran in the folder of the clean-clone CI run of the same commit, which built the same layout as this run: its
final DEF files are byte for byte the same, and ``strmcmp`` finds no difference between the GDS files of either
level. A draw with seed 2 had also passed in 7,645 s on the layout of run rpc_top-route-5b, whose final DEF files
the whole runs of commits 1d8146f and b513d89 rebuilt byte for byte; it drew as many windows outside the default
draw, 143.

Open
====

Flat timing at SS stays open in ``signoff/pending`` after the three attempts of Flat timing 2. The top's
verdict does not depend on it, but ``make signoff`` fails on it, so the design is not signed off as a whole.
