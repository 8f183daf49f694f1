run,level,stage,date,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
emp_slice_r01,emp_slice,pdn,2026-12-20T14:45Z,c72d552-dirty,,,,,,2833.4,20761,synthesis 20761 cells; core on the die edge left each SRAM channel's lowest VSS rail unconnected (emp_slice_r01_supply.rst)
emp_slice_r02,emp_slice,global_place,2026-12-20T14:46Z,c72d552-dirty,0.0028,0.0000,-0.0034,,,3732.0,21705,core 2.16 um above the die edge; end strips blocked; ideal clock; detailed placement not run
emp_slice_r03,emp_slice,global_place,2026-12-20T14:53Z,c72d552-dirty,-0.0733,-4.2767,0.0150,,,3737.8,21776,new RTL (synthesis 20820 cells); detailed placement stopped at DPL-0033 on end caps in the blocked strips after repair reached +0.0087 (emp_slice_r03_rows.rst)
emp_slice_r04,emp_slice,detail_place,2026-12-20T14:59Z,c72d552-dirty,0.0158,0.0000,0.0153,,,3703.7,21826,rows under 5 um dropped; utilization 52.00%; first LEF and Liberty views
emp_slice_r05,emp_slice,global_place,2026-12-20T15:08Z,c72d552-dirty,,,,,,,,landing checks: first runs failed on the checks' own faults; figures not kept (emp_slice_r05_ci.rst)
emp_slice_r07,emp_slice,detail_place,2026-12-20T15:16Z,c72d552-dirty,0.0062,0.0000,0.0102,,,3705.4,21840,SDC and budgets fixed after the early run (emp_slice_r06_early.rst); early verdict PARTIAL; global placement -0.0683 before repair
emp_slice_r08,emp_slice,detail_place,2026-12-20T15:30Z,c72d552-dirty,0.0062,0.0000,0.0102,0,,3705.4,21840,clean rebuild with stage times (emp_slice_r08_place.rst); shift WNS 7.6906 ns; scratch global route 0 overflow; floorplan check pass and fail (emp_slice_r08_check.rst)
