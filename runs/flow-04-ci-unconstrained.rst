Flow checks in CI
=================

``make ci-flow`` runs synthesis through global placement and stitching, then checks the stitched
design under each mode's constraints. It failed in two modes:

::

  Warning: There are 11 unconstrained endpoints.
  flow checks: 1 problems in build/flow/logs/checks_func.log
  flow checks: pass
  flow checks: pass
  Warning: There are 11 unconstrained endpoints.
  flow checks: 1 problems in build/flow/logs/checks_mbist.log

The endpoints are the same in ``func`` and ``mbist``: ``scan_out[7:0]``, which have no output delay
in these modes, and the D pins of the first synchronizer stages behind ``spi_sclk``, ``spi_csn`` and
``spi_mosi``, whose ``set_max_delay`` starts at ports that carry no input delay. The shift and
capture modes are clean. Supplies, the power grid (``PSM-0040 All shapes on net VDD are
connected``) and the 11 macros pass in every mode.

The fix belongs to the constraints. Until then CI stays red on this check, as it should.

A first version of the check ran before stitching and found 4,241 unconstrained ``SCD`` pins, since
the scan inputs are open until the chains are stitched. The check now runs on the stitched
database.
