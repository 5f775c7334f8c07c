Synthesis at 2 and 6 Doppler bins
=================================

The logic top ``acq_core`` was synthesized once with ``DOPPLER_BINS`` at 2 and
at 6, from the RTL of commit 18c1f68, with the project's synthesis script and
the register and clock-gate settings unchanged, but without constraints, so
both netlists are built for area.

.. table:: Result

   ====== ======== =========== ======== ===============
   bins   cells    registers   macros   area (um2)
   ====== ======== =========== ======== ===============
   2      32,581   4,232       10       2,863,778
   6      33,455   4,372       12       3,406,252
   ====== ======== =========== ======== ===============

Both elaborate and synthesize. The grid grows by one macro for each pair of
bins and the memory test result register follows, so only the grid's selects
and the result register differ. The frozen outline is drawn for 4 bins and
holds 11 macros, so a 6-bin chip needs a wider core, which this run does not
check.
