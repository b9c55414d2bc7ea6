s02: sizing the path count
==========================

The whole block was synthesized at the slow corner twice, with ``NUM_PATHS`` at
32 and at 16, from the same RTL (the scheduling core's units as they stood
before they were committed). Instances are counted as in the specification's
sizing section: every standard-cell instance of the netlist, macros apart.

=========== =========== ======= =========== ============ ===================
NUM_PATHS   instances   flops   cell area   SLVT share   worst slack (est.)
=========== =========== ======= =========== ============ ===================
32          70,445      12,887  9,390 um2   8.9%         -258 ps
16          47,910      10,414  6,957 um2   6.1%         -155 ps
=========== =========== ======= =========== ============ ===================

Each path costs about 1,400 instances (path state, head queues, counters,
classifier entry and register decode), on top of about 25,500 for the
datapath. Sixteen paths come nearest the planned 48,000 instances, and the
range allowed is 16 to 48, so ``NUM_PATHS`` is set to 16. The slack figures
are synthesis's own estimate without a layout; placement decides them.
