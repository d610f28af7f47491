run,date,rtl,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,std_area_um2,record
r01,2026-12-22,65368ae,synthesis,-2.34,,,,,450364,r01_first_synthesis.rst
r02,2026-12-22,draft,placement,-0.28,-0.93,0.05,,,446585,r02_r04_placement.rst
r03,2026-12-22,draft,placement,-2.13,-447.79,0.05,302136,,,r02_r04_placement.rst
r04,2026-12-22,65368ae,global route (stopped),-6.14,-893.10,0.11,21484,,450364,r02_r04_placement.rst
r05,2026-12-22,a2d84a1,global route (stopped),-2.54,-250.80,0.12,19760,,456000,r05_gain_copy_weight_stage.rst
r06,2026-12-23,a2d84a1,global route,-1.28,-158.67,0.15,552,,456000,r06_strip_widths_trial.rst
