DRC with the kit's extra rules
==============================

The routine sign-off configuration leaves the kit's extra DRC rules out, as a
release of over 10,000 cells does. They were run once on the flow-16 layout,
with the drc check alone and the deck's defaults::

  signoff run signoff/pinafore-extra-rules.toml --only drc -D layout=build/layouts/flow-16 --out build/signoff/drc-extra-flow16

``signoff/pinafore-extra-rules.toml`` shares everything with the routine
configuration but the ``[decks]`` table, and gives the tools six times their
usual time. The run took 79 minutes, most of it in two of the extra rule
groups, which run on one core each::

  PASS  drc          3 of 3 items passed, 4732 s
    note: not counted: 848 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

  deck | ran 863 KLayout rules, density

.. table:: Routine and extra-rule DRC of flow-16

   ===================== ============== ============
   run                   rules          markers
   ===================== ============== ============
   routine sign-off      591, density   0
   with the extra rules  863, density   0
   ===================== ============== ============

The 848 Pad.fR markers lie where the kit's bond pad meets its own I/O cell,
inside the kit's black boxes, and the routine run has them too. Nothing was
left to fix. An earlier start of the same run on the flow-14 layout was
stopped after 26 minutes, when the layout changed; four of its six extra rule
groups had finished with no marker.

The clean-checkout runs of ``make signoff`` rebuild the same DEF bit for bit;
the extra rules were not run again on their GDS.
