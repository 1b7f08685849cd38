Run P12b: squarer region around the accumulators
================================================

Run P12b is run P12's flow with a region for the squarer, written in the
floorplan stage by a script of commit 5881fe5 (``flow/regions.tcl``, taken out
again in commit 17c615b). Its members were the squarer's registers and every
cell whose loads were all members, 7,859 cells of 120,567 um2, and the region
was the box from 250 um west of the accumulators to the core's east edge and
from 120 um below to 120 um above them, 963 by 642 um with the accumulators
inside. It was run by hand to detailed placement, at four threads, beside run
P12.

Global placement honoured the region, but detailed placement stopped::

    [INFO GPL-0032] ---- Initialize Region: squarer
    [INFO GPL-0015] Region area:                617703.596 um^2
    [WARNING DPL-0008] Region placement check failed (5).
    [ERROR DPL-0033] detailed placement checks failed.

====================================== ============ ============
Figure                                 Run P12      Run P12b
====================================== ============ ============
global placement area, with inflation  1.235 mm2    1.321 mm2
routability inflation                  not read     +8.46%
wirelength after detailed placement    3.756 m      4.472 m
====================================== ============ ============

The region cost 19% of wirelength, and five of its cells ended outside it.
Without the region, timing-driven placement at a density of 0.55 (run P12)
already kept the squarer against the accumulators, with the lanes by the
banks and the loop engine under the loop state, so the region was dropped.
The floorplan check's region rule (clear of every macro halo) would also have
failed it, since the box held the accumulators. Nothing after detailed
placement was run.
