ECO of revision B: scan enable timed
=====================================

Every mode of release 2.0 holds ``scan_en`` constant, so sign-off timed none
of its 4,285 loads in revision B (4,271 scan flops and the enable pins of the
14 clock gates). Revision B's capture constraints now leave it free with the
scan inputs' budget, an input delay of 0 to 16 ns against ``clk_core``
(``eco/grid_sum/constraints.patch``). ``test_mode`` stays a case constant.
Make copies ``constraints/`` with the other sources, applies the patch, and
the ECO's repair and timing stages, its hand-off views and the capture mode
of ``signoff/pinafore_grid_sum.toml`` read the patched ``capture.sdc``. Every
other mode, and release 2.0 in every mode, keeps release 2.0's files.

Before the chain
----------------

The patched constraints were first timed on release 2.2's clean-checkout
build (revision B's filled database with the parasitics of its sign-off
run), in a router session that reads the database, the SDC and the SPEF as
``flow/eco/endpoint_slack.tcl`` does and lists the worst path to every load.
Hold missed at 543 loads at the slow corner and 1,209 at the fast one. The
worst lies on the two ``u_grid0`` read registers that the pad's own net
reaches, with no buffer between::

  0.218    0.218 ^ scan_en (in)
  0.172    0.390 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
  0.017    0.407 ^ u_core/u_grid0/rdata[1]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
  ...
  0.198    3.183 ^ clkbuf_leaf_162_u_core__1429_/X (sg13g2_buf_2)
          -0.287    2.948   library hold time
                   -2.540   slack (VIOLATED)

The clock reaches that register through the ``ck_grid`` gate and 15 buffers,
3.18 ns after its edge, while ``scan_en`` arrives 0.41 ns after it. Setup has
wide margin, since the latest load sees ``scan_en`` 8.2 ns after the 16 ns
input delay against a 40 ns period.

Chain
-----

Each added stage must carry the fast corner, where the hold miss is 1.17 ns
and the kit's delay cells are about 2.2 times faster than at the slow corner.
From the kit's Liberty, at an input slew of 0.1 ns and a load of 1.4 fF:

.. table:: Delay cells of the kit (rise and fall, ns)

   ==================== ============ ============ ==========
   cell                 slow         fast         area um2
   ==================== ============ ============ ==========
   sg13g2_dlygate4sd1_1 0.22, 0.25   0.10, 0.12   14.5
   sg13g2_dlygate4sd2_1 0.30, 0.34   0.14, 0.16   14.5
   sg13g2_dlygate4sd3_1 0.58, 0.61   0.27, 0.28   16.3
   ==================== ============ ============ ==========

Chains of sg13g2_dlygate4sd3_1 were inserted in the same session between
``u_pad_scan_en/p2c`` and its net, with 5 fF on each new net and no other
change, and timed again:

.. table:: Sized on release 2.2's layout, worst load (ns)

   ===== ========== ========== ========== ==========
   cells hold slow  hold fast  setup slow setup fast
   ===== ========== ========== ========== ==========
   0     -2.540     -1.173     +17.702    +21.510
   4     +0.050     -0.112     +14.724    +20.303
   5     +0.623     +0.133     +14.060    +20.024
   6     +1.195     +0.379     +13.396    +19.746
   ===== ========== ========== ========== ==========

Six cells were chosen, for at least 0.3 ns of hold at the fast corner. Five
would have left 0.13 ns, near the ECO repair's own hold margin of 0.1 ns, so
that a difference of the routed wires could have let the repair pad the
chain's nets. The allowance, six sg13g2_dlygate4sd3_1, was written into the
derivation's bounds (``--scan-enable-delay``, set from ``ECO_SCAN_ENABLE_CELLS``
in ``mk/eco.mk``) and ``make eco-bounds`` wrote the committed bounds before
any layout stage ran: cells added at most 483 (the edit's 356, one clock leaf
buffer, four repair cells for each of 30 flops and the chain's six), cells
removed at most 60, as before.

Layout
------

``flow/eco/scan_enable.tcl`` runs as its own stage after the restitch and
before repair. It moves the pad's net to the last cell of the chain, sets the
chain at the core row nearest the pad pin and legalizes it with every other
cell locked. The pad lies above ``u_grid0``, so the cells went into the top of
the channel west of that macro::

  eco legalize: 6 cells, mean move 52.5 um, worst 58.4 um, 6 over 20 um
  eco scan enable: 6 sg13g2_dlygate4sd3_1 behind u_pad_scan_en, the farthest 54.3 um from its pin

The first run held the chain with the do-not-touch flag against repair and
stopped in the route stage, which reconnects a pin of every unrouted net so
that the incremental router takes it::

  [ERROR ODB-0370] Attempt to disconnect term X of dont_touch instance scan_en_delay_0

The flag was dropped, since repair has no reason to touch the chain once it
meets hold with margin, and the layout was run again from the chain's stage.
That layout passed sign-off's slack and electrical checks, but its frozen
check could not read the final netlist, because the chain's first cell and
the net of the pad's output were both named ``scan_en_delay_0``::

  ERROR: Cannot add cell `\scan_en_delay_0' because a signal with the same name was already created

The nets are now ``scan_en_stage_0`` to ``scan_en_stage_5`` and the cells
``scan_en_delay_0`` to ``scan_en_delay_5``. The third run, from the chain's
stage again (``make eco-layout THREADS=4``, in the working build, after
release 2.0's flow and the ECO's synthesis from an empty build folder),
gave the same placement, repair and route as the second, and the final DEF
md5 8a4e9648::

  eco repair capture: 465 ECO cells, setup 8.108 hold 0.090
  eco repair mbist: 471 ECO cells, setup 0.865 hold 0.105
  eco route: 3 gcell edges over their adjusted capacity after global routing
  eco route: 621 nets to route
  eco route: 0 violations after detailed routing
  eco timing capture: setup 8.194 hold 0.107

The repair added one more buffer in capture than in release 2.2 (465 ECO
cells against 458, six of them the chain), within the repair allowance. It is
a fanout buffer (``fanout9583``) on the ECO's own ``scan_en`` branch to the
new ``grid_sum`` flops, which capture now times.

After the chain
---------------

``signoff run signoff/pinafore_grid_sum.toml --only slack,electrical`` on
this layout (``build/signoff/scanen-slack``) read the patched capture
constraints (an input delay of 0 and 16 ns on ``scan_en``, no case analysis
but ``test_mode``) and passed::

  PASS  electrical   37 of 37 items passed, 120 s
  PASS  slack        84 of 84 items passed, 120 s
  figures: period_ns=9.775 setup_slack_ns=0.90009 hold_slack_ns=0.07176

Its worst capture paths are not those of ``scan_en`` (hold +0.333 ns at the
slow corner and +0.108 ns at the fast one, setup +8.233 ns). The same session
as before, on the new layout with the parasitics of that sign-off run, gives
the worst path to each kind of load:

.. table:: scan_en in capture mode, worst slack by load (ns)

   ====================== ======= ========== ========== ========== ==========
   loads                  layout  hold slow  hold fast  setup slow setup fast
   ====================== ======= ========== ========== ========== ==========
   4,174 sg13g2_sdfrbpq_1 2.2     -2.540     -1.173     +17.702    +21.510
                          chain   +0.997     +0.309     +13.592    +19.823
   97 sg13g2_sdfrbpq_2    2.2     -1.139     -0.671     +18.667    +21.916
                          chain   +2.474     +0.844     +14.557    +20.230
   14 clock gates         2.2     +0.900     +0.125     +18.966    +21.964
   (sg13g2_slgcp_1 SCE)   chain   +4.515     +1.640     +14.856    +20.277
   ====================== ======= ========== ========== ========== ==========

The worst hold load is ``u_grid0/rdata[1]`` in both layouts, and the worst
clock gate for hold is ``u_sequencer/u_cg_search``. From the pad's output to
the chain's last output the chain takes, with the 5% derates:

.. table:: Chain delay on the new layout (ns)

   ====== ============= =============
   corner early (hold)  late (setup)
   ====== ============= =============
   slow   3.517 / 3.723 3.904 / 4.125
   fast   1.491 / 1.533 1.659 / 1.701
   ====== ============= =============

(rise / fall). The last cell drives the start net of the tree with a slew of
0.44 ns at the slow corner.

Frozen table and goals
----------------------

``signoff run signoff/pinafore_grid_sum.toml --only frozen,placement,goals``
(``build/signoff/scanen-goals``) passed frozen (11 of 11 items, the committed
table unchanged, since the chain's cells are no start cells and no clock
cells) and placement. Of the goals it measured::

  cells_added 471 (at most 483), cells_removed 38 (at most 60), cells_moved 0

``setup_slack_ns`` (+0.900 ns, at least 0.80) and ``bench_block_cycles``
come from the slack and bench checks, so that run reported them as not
measured, and the goals check failed for that reason alone.

Release 2.0
-----------

Release 2.0's constraints, flow and database are unchanged: its ``make``
rebuilt ``build/flow/final.def`` with md5 1eaa0b5a, that of release 2.0. Its
layout, timed in the same session with revision B's capture constraints and
release 2.2's sign-off parasitics, misses hold for a change at 0 ns as
revision B did (-2.540 ns slow, -1.173 ns fast, 4,144 flops and 14 gates),
and meets it by +2.460 ns and +3.827 ns for a change at the pattern file's
5 ns. The integration notes state that for release 2.0.

Patterns
--------

The pattern generator now gives ``scan_en`` a waveform of its own, at the
same 5 ns as every other input, with an annotation. Revision B's make passes
the window (``--scan-enable-window 0 16`` in ``ECO_ATPG_FLAGS``), so the
annotation states it::

  "data_in" { 01 { '5ns' D/U; } }
  Ann {* scan_en changes 5 ns after the rising edge of clk_core, as the other inputs do, inside the window of 0 to 16 ns after that edge in which the constraints time it *}
  "scan_en" { 01 { '5ns' D/U; } }

Release 2.0's annotation ends after "as the other inputs do". Both files
were made again in the working build and compared with those of release
2.2's clean-checkout build: they differ only in the ``data_in`` group, which
no longer holds ``scan_en``, the two lines above and, for revision B, the
generator's command line. Every vector is the same, so the timing of release
2.0's patterns is unchanged (1,625 patterns at 98.56%, as released). The
four known-answer cases passed with the new generator (``make
patterns-cases-ci``, 0 disagreements). On this layout
``make eco-run TARGETS=handoff`` wrote the views with the patched
``capture.sdc`` (27 of 27 files, cross-checks passed) and
``TARGETS=patterns-atpg`` gave 1,644 patterns at 98.58% test coverage, as in
release 2.2.

The event simulation of that set on the final netlist read the new table
(``make eco-run TARGETS=patterns-sim``) and missed nothing::

  patterns: 1644 patterns, 886649 vectors, 7012329 strobes, table scan: period 40 ns, inputs at 5 ns, clk_core pulse 0 to 20 ns, strobe at 35 ns
  patterns: pass, all 1644 patterns, 7012329 strobes compared

Release 2.0's new file passed the same simulation on its final netlist
(``make patterns-sim``: 1,625 patterns, 6,882,459 strobes, no miss).

``signoff run ... --only sdc,constrained,exceptions``
(``build/signoff/scanen-sdc``) passed all three checks with the patched
capture constraints (40, 33 and 3 items).

Not run
-------

- The whole sign-off of revision B with ``--release`` on this layout, and
  the own scripts (clock reports, new paths, correlation, chains, output
  pads).
- The fault injection of revision B's new pattern set and the patterns'
  refusal cases.
- Gate-level simulation with timing of the chain; its delay rests on the
  kit's Liberty and sign-off's parasitics alone.

Release layout
--------------

The release's layout adds the coupling fix of run record eco-4 (track
reservation and start net isolation) to this chain, and its DEF differs
(md5 79978397). In release 2.3's clean-checkout run sign-off passed with
``--release``, with 481 cells added, and the same session on that run's
database and parasitics gave the same worst paths of ``scan_en``: hold
+0.997 ns at the slow corner and +0.309 ns at the fast one at
``u_grid0/rdata[1]``, setup +13.593 ns and +19.824 ns.
