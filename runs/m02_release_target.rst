m02: the release target at 1c66bea
===================================

``make signoff THREADS=8 PNR_THREADS=8`` on a clean checkout of 1c66bea: the
refill-order RTL (post-freeze, for the flush-order test), the link memories'
own M7 straps, and the first commits of the corrected clock estimates, with the
SRAM clock nets fitted to the router's own extraction. Synthesis to the ECO's
GDS took 15 minutes, the sign-off 40.

Result
------

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 533 s
           fail hold/func/FF: -0.016476 ns (at least 0), u_bufmgr.g_bank[3].u_bank.sram_data[89]$_DFF_P_/QN
           to u_bufmgr.g_bank[3].u_bank.u_sram.u_ram/wd_in[89]; 473 of 22214 endpoints miss, by 2.491 ns in all
   PASS  ir           2 of 2 items passed, 1839 s
   PASS  drc          3 of 3 items passed, 1949 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2/max: 36450 (at most 36310)
   SIGNOFF FAIL txs (not signed off): 26 passed; failed: slack, goals

Setup was +51.0 ps, the ECO's own report gave FF hold +5.4 ps, and the new grid
passed IR drop and DRC. Own checks were not judged after the sign-off failed.

Causes and fixes
----------------

Hold. Sign-off extracts the wide SRAM clock nets with about 3.7 times the
resistance that the router's extraction gives them, so the SRAM clock pins
arrive 12 to 20 ps later for sign-off, and the SRAM write data that the ECO
had timed as met missed at FF. The clock wire model is now fitted to
OpenROAD's extraction, and the ECO and the own clock checks time on it
(run r03a, commits d2a51f1, ff25e6f and 328e6ce).

Outline. The floorplan sized the die from the netlist's cell area, and the
refill-order change added 19 um2 of cells, which moved the die off the outline
frozen with the RTL (269.46 x 134.73 um). The floorplan now takes the frozen
netlist's cell area (commit 23d84a6).
