Runs
====

Each decisive run has a line here and a short record beside this file. Slack is the worst at
the slow corner with derates and uncertainty, in ps; hold is before the clock tree, with ideal
clocks, on a placement, and at FF with extracted parasitics on a routed layout. Overflow counts
the global-route edges over capacity, and DRC the router's violations after detailed routing.

====== ============================== ================ ====== ======= ====== ========= ===== ============ ==========================
run    netlist                        stage reached    WNS    TNS     hold   overflow  DRC   area (um2)   record
====== ============================== ================ ====== ======= ====== ========= ===== ============ ==========================
p01    datapath units, stand-in core  placement        +40    0       -7     1060            20,616 (57%) ``p01_bank_write_boxes.rst``
p02    datapath units, stand-in core  placement        +43    0       -2     295             (57%)        ``p01_bank_write_boxes.rst``
p03    datapath units, stand-in core  detailed routing                       252       0     (57%)        ``p03_macro_pin_tracks.rst``
p04    datapath units, trial core     placement        +29    0       -3     193             22,901 (57%) ``p04_trial_core.rst``
s01    scheduling core alone          placement        +94                                   3,622 (57%)  ``s01_sched_trial.rst``
s02    whole block, 32 and 16 paths   synthesis        -155                                  6,957 (16)   ``s02_sizing.rst``
p05    whole block at 3df52c4         placement        +56    0       -8     1013            19,946 (56%) ``p05_first_full_placement.rst``
s03    whole block at 96df495         synthesis        0                                     6,887        ``s03_first_synthesis.rst``
c01    sizing netlist of s02          detailed routing -337   -251292 +11    243       42    22,258       ``c01_stock_tree.rst``
c02    sizing netlist of s02          detailed routing -29    -204    +8     435       53    21,696       ``c02_planned_trunk.rst``
c03    whole block, 47,064 cells      detailed routing -17    -17     -2     168       55    21,594       ``c03_trunk_on_present_rtl.rst``
r01    whole block, 47,885 cells      sign-off         +23    0       -114   88        0     21,535 (61%) ``r01_first_signoff.rst``
r02    r01 after the ECO stage        sign-off, PASS   +23    0       +5     88        0     21,538 (61%) ``r01_first_signoff.rst``
m01    whole block at 1f14f5c         release target   +23    0       +5     88        0     21,538 (61%) ``m01_release_target.rst``
r03a   r01 netlist, 47,885 cells      sign-off timing  +57    0       +5     195       0     20,496 (58%) ``r03a_hold_estimate.rst``
r03b   r02's layout, grid rebuilt     IR check only                                          21,538 (61%) ``r03b_power_grid.rst``
m02    whole block at 1c66bea         release target   +37    0       -16    156       0     20,403 (58%) ``m02_release_target.rst``
m03    whole block at 328e6ce         ECO, stopped     +29    0       +5     282       0     20,472 (58%) ``m04_release_target.rst``
m04    whole block at 23d84a6         release, PASS    +54    0       +5     145       0     20,637 (59%) ``m04_release_target.rst``
m05    whole block at 91e27e2         --release, PASS  +54    0       +5     145       0     20,637 (59%) ``m05_release.rst``
m06    whole block at 88c15c8         release, PASS    +54    0       +5     145       0     20,637 (59%) ``m06_release_target.rst``
m07    1.1 ECO at c291534             1.1 FAIL (F1)    +37    0       +5     161       0     20,680 (59%) ``m07_release_1_1.rst``
e01    1.1 ECO of the F1 fix          ECO, stopped                                                        ``m09_release_1_1_fix.rst``
m08    whole block at dfa0f62         1.0, 1.1 PASS    +50    0       +5     151       0     20,785 (59%) ``m09_release_1_1_fix.rst``
m09    whole block at 42dcb19         1.0, 1.1 PASS    +50    0       +5     151       0     20,785 (59%) ``m09_release_1_1_fix.rst``
e02    1.2 ECO in the working build   sign-off, record +56    0       +3     152       0     20,799 (59%) ``m10_release_1_2.rst``
m10    whole block at 31e48bb         1.2 PASS         +56    0       +3     152       0     20,799 (59%) ``m10_release_1_2.rst``
m11    whole block at c186723         all three PASS   +50    0       +5     151       0     20,785 (59%) ``m10_release_1_2.rst``
e03    1.3 ECO, one step              ECO, routed      +6.4   0       +3.7   223       0     20,510 (58%) ``e03_power_trials.rst``
e04    1.3 ECO at cdf22ad             ECO, routed      +21.0  0       +12.6  280       0     20,280 (58%) ``e03_power_trials.rst``
e05    1.3 ECO, RVT leaves first      ECO, routed      +45.1  0       +8.7   233       1     20,448 (58%) ``e03_power_trials.rst``
e06    1.3 ECO, recovery retried      ECO, routed      +45.0  0       +8.1   244       1     20,448 (58%) ``e03_power_trials.rst``
e07    1.3 ECO, as e06                ECO, stopped                           244                          ``e03_power_trials.rst``
e08    1.3 ECO, RVT leaves last       ECO, routed      -1.2   -1.2    +8.3   216       0     20,274 (58%) ``e03_power_trials.rst``
e09    1.3 ECO, RVT leaves smaller    ECO, routed      -1.0   -1.0    +9.0   201       0     20,253 (58%) ``e03_power_trials.rst``
e10    1.3 ECO, leaves smaller        ECO, routed      +19.0  0       +8.2   295       0     20,225 (57%) ``e03_power_trials.rst``
e11    1.3 ECO at 80582ab             ECO, routed      +18.9  0       +8.6   295       0     20,225 (57%) ``e03_power_trials.rst``
e12    1.3 ECO at 0bed144             ECO, routed      +19.9  0       +8.3   324       0     20,225 (57%) ``e03_power_trials.rst``
e13    1.3 ECO, budgets read in pads  ECO, stopped                           287                          ``e03_power_trials.rst``
e14    1.3 ECO at 9543e1c             ECO, routed      +19.4  0       +8.3   324       0     20,225 (57%) ``e03_power_trials.rst``
e15    e14's pads, closure re-read    ECO, routed      +26.9  0       +8.3   324       0     20,225 (57%) ``e03_power_trials.rst``
e16    1.3 ECO at fbcfbdf             ECO, routed      +23.6  0       +11.5  269       0     20,251 (57%) ``e03_power_trials.rst``
m12    whole block at e91717b         1.3 FAIL (taps)  +23.6  0       +11.5  269       0     20,251 (57%) ``m12_release_1_3.rst``
e17    1.3 ECO at b5993f6             ECO, routed      +23.2  0       -4.3   261       0     20,272 (58%) ``m12_release_1_3.rst``
e18    e17 and a third step, hold 8   ECO, routed      +22.1  0       +2.6             0                  ``m12_release_1_3.rst``
e19    e17 and a third step, hold 14  ECO, routed      -7.8   2 ends  +4.5   532       0                  ``m12_release_1_3.rst``
e20    e17, SRAM hold 12 ps more      ECO, routed      -4.8   1 end   +2.4   752       0                  ``m12_release_1_3.rst``
e21    clock nets held, touch step    ECO, routed      +21.2  0       +7.5   261       0     20,272 (58%) ``e21_power_trials.rst``
e22    e21, RVT limit repair          ECO, routed      +21.3  0       +6.0   261       0     20,265 (58%) ``e21_power_trials.rst``
e23    e22, limits 20% in hand        ECO, routed      +19.4  0       +7.5   261       0     20,278 (58%) ``e21_power_trials.rst``
e24    e22, hold cells' nets held     ECO, routed      +22.5  0       +4.7   261       0     20,266 (58%) ``e21_power_trials.rst``
e25    e24 with 20%, touch setup 21   ECO, routed      +20.2  0       +7.7   261       0     20,278 (58%) ``e21_power_trials.rst``
e26    e24's closure, touch 20%       ECO, routed      +20.9  0       +5.4   261       0     20,276 (58%) ``e21_power_trials.rst``
e27    1.3 ECO at 62a9817             ECO, routed      +22.3  0       +8.0   261       0     20,278 (58%) ``e21_power_trials.rst``
m13    whole block at da1d877         1.3 FAIL (rows)  +22.3  0       +8.0   261       0     20,278 (58%) ``m14_release_1_3.rst``
m14    whole block at 1c4e6e2         1.3 PASS         +22.3  0       +8.0   261       0     20,278 (58%) ``m14_release_1_3.rst``
q1     1.3's layout, rules ordinary   ECO, routed                                      0     20,278 (58%) ``m17_release_1_4.rst``
q2     q1, 520 nets routed again      ECO, routed      +24.6  0       +1.7   66        0     20,278 (58%) ``m17_release_1_4.rst``
t1     1.4 ECO at a7e95cf, 2 steps    ECO, routed      +24.7  0       +8.3   66        0     20,282 (58%) ``m17_release_1_4.rst``
t2     t1 again                       ECO, routed      +24.7  0       +8.3   66        0     20,282 (58%) ``m17_release_1_4.rst``
t3     1.4 ECO at 98e15aa, 3 steps    ECO, routed      +24.7  0       +8.1   66        0     20,282 (58%) ``m17_release_1_4.rst``
m15    whole block at 47b15ee (t1)    1.4 FAIL frozen  +24.7  0       +8.3   66        0     20,282 (58%) ``m17_release_1_4.rst``
m16    whole block at 98e15aa         stopped          --                                                 ``m17_release_1_4.rst``
m17    whole block at 3028c8a (t3)    1.4 PASS         +24.7  0       +8.1   66        0     20,282 (58%) ``m17_release_1_4.rst``
m18    whole block at 6e2ceb4         all, stopped     --                                                 ``m17_release_1_4.rst``
m19    whole block at 88df085         all, stopped     --                                                 ``m19_signoff_all.rst``
g01    1.4's layout at 1,000 ps       timing           -86.3  --      +8.1                                    ``g01_measure.rst``
g02    1.5 at 1 GHz, bfc0ea4          clock steps      +21.1  0       +3.8             1     20,511 (58%) ``g02_grade_trials.rst``
g03    g02, clock hold 12 ps          clock steps      +5.0   0       -2.7             1                  ``g02_grade_trials.rst``
g04    g03, SLVT back, retry          respace, stopped --                                                 ``g02_grade_trials.rst``
g05    g04's power steps, retry 2 um  respace, stopped --                                                 ``g02_grade_trials.rst``
g06    g04's, SRAM clocks and trunk   clock steps      --                      0                          ``g02_grade_trials.rst``
g07    g04's, trunk held in touch     clock steps      +22.0  0       +5.6             0                  ``g02_grade_trials.rst``
m20    whole block at 2eadfe2 (g07)   1.5 PASS         +22.0  0       +5.6             0     20,515 (58%) ``m20_release_1_5.rst``
d01    1.2 through the 900 MHz flow   clock steps      +23.3  0       +11.0            0     20,195 (57%) ``d01_release_1_6_trials.rst``
d02    1.6 at 900 MHz, d059237        sign-off, FAIL   +24.2  0       +6.4             0     20,304 (58%) ``d01_release_1_6_trials.rst``
d02    1.6 at 1 GHz, d059237          clock steps      +9.1   0       +6.7             0                  ``d01_release_1_6_trials.rst``
d03    1.6 at 900 MHz, 4c7013e        clock steps      +23.5  0       +10.4            0     20,281 (58%) ``d01_release_1_6_trials.rst``
d03    1.6 at 1 GHz, 4c7013e          clock steps      +23.5  0       +2.1             0     20,482 (58%) ``d01_release_1_6_trials.rst``
d04    d03 at 1 GHz, hold 18 ps       clock steps      +21.5  0       +11.1            0     20,892 (59%) ``d01_release_1_6_trials.rst``
d05    1.6 and 1.2, pool share probe  simulation       --                                                 ``d01_release_1_6_trials.rst``
m21    1.6 at 900 MHz, 932fa97 (d03)  1.6 PASS         +23.5  0       +10.4            0     20,281 (58%) ``m21_release_1_6.rst``
m21    1.6 at 1 GHz, 932fa97 (d04)    1.6 PASS         +21.5  0       +11.1            0     20,892 (59%) ``m21_release_1_6.rst``
d06    1.7 at 900 MHz, be8cc15        sign-off, FAIL   +23.5  0       +8.2             0     20,336 (58%) ``d06_release_1_7_trials.rst``
d06    1.7 at 1 GHz, be8cc15          sign-off, FAIL   +9.7   0       +10.1            0     21,062 (60%) ``d06_release_1_7_trials.rst``
d07    d06 at 900, recovery 22 ps     clock steps      +23.1  0       +7.4             0     20,492 (58%) ``d06_release_1_7_trials.rst``
d08    d06 at 900, margins lower      clock steps      +22.2  0       +11.1            0     20,332 (58%) ``d06_release_1_7_trials.rst``
d09    d06 at 1 GHz, setup 26 ps      clock steps      +10.3  0       +10.9            0     21,062 (60%) ``d06_release_1_7_trials.rst``
d10    d06 at 900, leaves x2 down     clock steps      +23.1  0       +10.3            0     20,332 (58%) ``d06_release_1_7_trials.rst``
d11    d06 again at bba0a7f           clock steps      +23.5  0       +8.2             0     20,336 (58%) ``d06_release_1_7_trials.rst``
m22    1.7 at 900 MHz, e3e98df (d10)  1.7 PASS         +23.1  0       +10.3            0     20,332 (58%) ``m23_release_1_7.rst``
m22    1.7 at 1 GHz, e3e98df (d09)    cut off          --     --      --               --    --           ``m23_release_1_7.rst``
m23    1.7 at 900 MHz, 6235094        1.7 PASS         +23.1  0       +10.3            0     20,332 (58%) ``m23_release_1_7.rst``
m23    1.7 at 1 GHz, 6235094 (d09)    1.7 PASS         +10.3  0       +10.9            0     21,062 (60%) ``m23_release_1_7.rst``
====== ============================== ================ ====== ======= ====== ========= ===== ============ ==========================

The overflow of m01 to m05 is the count that the last global route of the routing stage
reports after timing repair, read from each run's make output. m04 and m05 both give 145
edges, over capacity by 147 tracks. They must agree, because m05's layout is byte for byte
m04's (record m05), and the global-route database has the same checksum in both logs. m03's
282 edges were routed on the larger die of 36,450 um2 that the frozen outline later replaced.

For the functional ECOs of release 1.1 (m07 to m09) the overflow is that of the ECO's own
incremental global route, the last one before its detailed route, read from the ECO's log in
each run's clean build: 161 edges over capacity by 163 tracks in m07, and 151 edges by 155
tracks in m08 and m09, whose ECOs are the same; release 1.2's ECO on release 1.1's layout (e02
and m10) gives 152 edges by 154 tracks. The ECO starts from release 1.0's global routes,
which its router reads back from the database as 163 tracks over (release 1.0's routing stage
reported 145 edges and 147 tracks after its last repair), reroutes only the nets that changed,
and leaves the rest of that overflow as it was. Detailed routing then routes every ECO to 0
violations. e01 has no figure: it stopped in the legality check of its placement, before its
global route.

The power ECO's trials (e03 to e12) are timed by OpenROAD on its own extraction of each routed
layout, which gives sign-off's figures on release 1.2's layout, and not by sign-off. Their
overflow is that of the pads step's incremental global route, read from its log, since that
route takes the nets of every changed cell (``e03_power_trials.rst``). The closure steps' routes printed no
count of edges over capacity. e07 was stopped in the pads step's detailed route. The area of
e03 to e12 is the cell area of our run of sign-off's power step on each layout, plus the
84.4 um2 of taps and the 11,798 um2 of the macros, as in m08 to m11. Trials e21 to e27 share
e21's pads step and so its overflow; their rows give the layout of the last step that each ran,
the touch step, measured the same way (``e21_power_trials.rst`` has each closure too).

Release 1.4's probes, trials and runs (q1 to m17) are timed and measured like the power
trials, and sign-off gave the same figures on the same DEF (m15 on t1's, m17 on t3's). Their
overflow is that of the first respace step's incremental global route, which takes the 520
nets; the touch step's and the second respace step's routes end with 4 and 8 edges over.
q1 ran only a detailed route with the nets with a rule left ordinary and nothing taken off, to
see what the router does with them.
Run g01 timed release 1.4's layout at 1,000 ps on sign-off's extraction, with no change to the
layout; its hold is at FF. The grade's trials g02 to g07 are timed by sign-off's slack check
where it ran (g02, g03, g07), and g06 only by the project's clock checks. Their DRC column is
the router's count after the last step that ran, and g02's area is sign-off's cell area plus
the taps and macros.

Release 1.6's trials d01 to d04 and its run m21 are timed by sign-off (the slack check, and in
d02 at 900 MHz and m21 the whole sign-off); their overflow was not read, and their DRC column is
the router's count after the last step, which stops on any violation. d05 is a simulation probe
with no layout.

Release 1.7's trials d06 to d10 and its runs m22 and m23 are measured the same way: d06, m22
and m23 by the whole sign-off, d07 to d10 by sign-off's placement, slack and power checks. m22
was cut off by a stop of the machine during its 1 GHz sign-off, and its build went with it.
d11 is d06's 900 MHz layout again, byte for byte, with d06's figures; only the spacing check ran
on it.

The area is the cell area that sign-off reports plus the 11,798 um2 of the ten macros, with
its share of the core in parentheses. m02 and m03 have a core of 35,364 um2, and m01, m04 and
m05 one of 35,220 um2. m03 stopped before sign-off, so its area is the ECO stage's design
area of 20,557 um2 less the 85 um2 of tap cells, which its floorplan shares with m02's. That
figure holds to about 1 um2.
