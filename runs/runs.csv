run,commit,stage,wns_ss_ps,tns_ss_ps,hold_worst_ps,overflow,drc,cells,std_cell_area_um2,core_um,record
001,e123f82,placement,30.3,0,-,-,-,84928,12615,268.1x191.4,001_first_placement.rst
002,4209fce,final,65.8,0,0.45,0,0,99874,15494,268.1x191.4,002_first_route.rst
003,6c4b57e,final,64.9,0,2.2,0,0,106225,15930,268.1x191.4,003_clock_balance.rst
004,c3b8f17,final,64.8,0,2.3,0,0,96044,15174,268.1x191.4,004_hold_margin.rst
005,c3b8f17,final,64.8,0,2.2,0,0,95807,15162,268.1x191.4,005_scan_clock.rst
006,6c4b57e,signoff,81.4,0,2.3,0,0,95797,15162,268.1x191.4,006_first_signoff.rst
007,e94ce77,final,64.9,0,7.2,0,0,96485,15347,268.8x192.0,007_routed_repair.rst
008,6c4b57e,own checks,81.4,0,2.3,0,0,95797,15162,268.1x191.4,008_own_checks.rst
009,6c4b57e,scan and reset,81.4,0,2.3,0,0,95797,15162,268.1x191.4,009_scan_and_reset.rst
010,0e5fed6,full-frame bench,-,-,-,-,-,-,-,-,010_capacity.rst
011,0e5fed6,signoff (FAIL clocks rtl),80.6,0,6.7,0,0,84460,14258,260.7x186.3,011_clock_gating.rst
012,0479bae,signoff (PASS),80.8,0,7.0,0,0,84477,14349,260.7x186.3,012_signoff_pass.rst
013,8680e0f,signoff (PASS) and own checks,78.6,0,6.8,0,0,85114,14376,260.7x186.3,013_frozen_signoff.rst
014,6b3d58c,signoff --release (PASS),78.6,0,6.8,0,0,85114,14376,260.7x186.3,013_frozen_signoff.rst
015,a61b51c,signoff (PASS) and own checks,78.8,0,6.7,0,0,86380,14438,260.7x186.3,015_release.rst
016,de1b52d,signoff --release (PASS),78.8,0,6.7,0,0,86380,14438,260.7x186.3,015_release.rst
017,3ba15b2,signoff mctnr-eco (FAIL: parasitics; power and IR not run; stopped),-,-,-,0,0,86700,14474,260.7x186.3,017_eco.rst
018,8dd8724,signoff mctnr-eco (PASS; own check of the clock window failed),78.8,0,6.7,0,0,86700,14474,260.7x186.3,017_eco.rst
019,842cf44,signoff mctnr-eco --release (PASS) and own checks,78.8,0,6.7,0,0,86701,14474,260.7x186.3,017_eco.rst
020,842cf44,signoff mctnr-eco (PASS) with --record on run 019's layout,78.8,0,6.7,0,0,86701,14474,260.7x186.3,017_eco.rst
021,ebc7806,bench fullframe on release 1.1's RTL: 64.000 cycles a tile in all 1080 rows; 259200 tiles equal to the model,-,-,-,-,-,-,-,-,021_release_1_1.rst
022,c4d1caf,make signoff in a fresh clone: mctnr PASS and mctnr-eco PASS with --record; every own check passed; DEFs equal runs 015 and 019,78.8,0,6.7,0,0,86701,14474,260.7x186.3,021_release_1_1.rst
023,dec8a6a,make signoff in a fresh clone: SIGNOFF PASS with --record; every own check passed,82.7,0,4.1,0,0,86545,14425.6,260.7x186.3,023_release_2_0.rst
024,51ef650,signoff --release on run 023's layout (PASS),82.7,0,4.1,0,0,86545,14425.6,260.7x186.3,023_release_2_0.rst
025,4237045,clock report with the SRAM lead judged on run 023's parasitics (PASS); clock and lane failing-input test on run 023's DEF and a placed DEF (PASS),82.7,0,4.1,0,0,86545,14425.6,260.7x186.3,025_sram_lead_check.rst
026,82621f9,make signoff in a fresh clone: SIGNOFF PASS mctnr (28 checks) and mctnr-eco (29 checks) with --record; every own check passed on both layouts,82.7,0,4.1,0,0,86545,14425.6,260.7x186.3,026_release_2_1.rst
027,acedce5,signoff --release of mctnr-eco on run 026's layout (PASS; 30 checks),82.7,0,4.1,0,0,86545,14425.6,260.7x186.3,026_release_2_1.rst
028,2949511,make signoff in a fresh clone: SIGNOFF PASS (28 checks) with --record; the four-state check failed on a duplicate-model warning and the other own checks did not run; run again from ed0867c all passed but the views checks (cfg_clk window -17.4 ps),80.8,0,5.7,0,0,86556,14432.6,260.7x186.3,028_power_baseline.rst
029,ed0867c,make signoff in a fresh clone; stopped in its sign-off run when run 028's window failure was found,-,-,-,-,-,-,-,-,028_power_baseline.rst
030,4531a3d,make signoff in a fresh clone: SIGNOFF PASS (28 checks) with --record; every own check passed (16); power baseline of the folded sources,80.8,0,5.7,0,0,86557,14432.7,260.7x186.3,028_power_baseline.rst
031,77f9c6a,make signoff in a fresh clone: SIGNOFF PASS (28 checks) with --record; every own check passed (17); release 2.2's layout,81.3,0,5.2,0,0,88208,14460.8,260.7x186.3,031_release_2_2.rst
032,8248138,signoff run --release on run 031's layout built again (DEF equal): SIGNOFF FAIL on the design check (16 bench runs where 12 is the most) and two new bench figures,81.3,0,5.2,0,0,88208,14460.8,260.7x186.3,031_release_2_2.rst
033,3e3df57,signoff run --release on run 031's layout built again from a fresh clone: SIGNOFF PASS (29 checks) with the figures within run 031's record; the release run of release 2.2,81.3,0,5.2,0,0,88208,14460.8,260.7x186.3,031_release_2_2.rst
034,cdae30d,make final and make signoff-run in a fresh clone: SIGNOFF PASS (28 checks) with --record; own checks at 5aff856 failed the floorplan outline (starting utilization 54.4%) and the power report (an unclassed lane side inverter),68.4,0,4.2,0,0,92039,14995,260.7x186.3,035_release_2_3.rst
035,430e284,make signoff in a fresh clone: SIGNOFF PASS (28 checks) with --record; every own check passed (17); release 2.3's layout,79.4,0,6.0,0,0,91888,14878.1,260.7x186.3,035_release_2_3.rst
036,1c9699e,signoff run --release on run 035's layout built again from a fresh clone (DEF and netlist equal): SIGNOFF PASS (29 checks) with the figures within run 035's record; the release run of release 2.3,79.4,0,6.0,0,0,91888,14878.1,260.7x186.3,035_release_2_3.rst
037,af3a260,make signoff in a fresh clone: SIGNOFF PASS (28 checks) with --record; own checks passed 15 of 18 before the session stopped and the build folder was lost; release 2.4's layout,78.6,0,4.9,0,0,89940,14721.8,260.7x186.3,037_release_2_4.rst
038,876ed70,make signoff SIGNOFF_ARGS=--release on run 037's layout built again from a fresh clone (DEF and netlist equal): SIGNOFF PASS (29 checks) with the record's 17 figures met; every own check passed (18); the release run of release 2.4,78.6,0,4.9,0,0,89940,14721.8,260.7x186.3,037_release_2_4.rst
