include = "signoff/prach.limits.toml"
design = "eco/prach_eco1.json"
patience = 4

[files]
synth = "build/flow/results/asap7/prach/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/prach/eco1/6_final.odb"
gds = "build/flow/results/asap7/prach/eco1/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after placement"

# the gate bench wraps prach_tb and reaches inside the design for the clock-gate
# enables, which the bench itself may not do
[[extra_bench]]
top = "prach_gate_tb"
files = ["build/eco1/tb/prach_tb.sv", "build/eco1/tb/prach_gate_probe.sv", "build/eco1/tb/prach_gate_tb.sv"]
plusargs = ["+test=workload +cases=build/eco1/tests/cases", "+test=extremes +cases=build/eco1/tests/cases", "+test=ties +cases=build/eco1/tests/cases", "+test=zones +cases=build/eco1/tests/cases", "+test=errors +cases=build/eco1/tests/cases", "+test=sweeps +cases=build/eco1/tests/cases", "+test=reset +cases=build/eco1/tests/cases", "+test=stalls +cases=build/eco1/tests/cases", "+test=stalls +seed=2 +cases=build/eco1/tests/cases", "+test=idle +cases=build/eco1/tests/cases", "+test=zero_power +cases=build/eco1/tests/cases"]

# the ECO against the final database of 1.0
[frozen]
start = "build/flow/results/asap7/prach/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[fault]]
patch = "tests/faults/reset_x_tvalid.patch"
command = "make check-reset-x-eco"
says = "xcheck: m_axis_tvalid is x"

[[fault]]
name = "scan_swap_si"
build = "python3 tests/faults/scan_break.py swap-si build/flow/results/asap7/prach/eco1/6_final.v build/flow/results/asap7/prach/eco1/6_final.v"
needs = ["build/flow/results/asap7/prach/eco1/6_final.v"]
command = "make check-scan-eco"
says = "SCAN SHIFT FAIL: chain"

[[fault]]
name = "scan_tie_se"
build = "python3 tests/faults/scan_break.py tie-se build/flow/results/asap7/prach/eco1/6_final.v build/flow/results/asap7/prach/eco1/6_final.v"
needs = ["build/flow/results/asap7/prach/eco1/6_final.v"]
command = "make check-scan-eco"
says = "does not shift"

[[fault]]
name = "slvt_swap"
build = "FAULT_ODB_IN=build/flow/results/asap7/prach/eco1/6_final.odb FAULT_ODB_OUT=build/flow/results/asap7/prach/eco1/6_final.odb openroad -exit -no_init -no_splash -threads 3 tests/faults/slvt_swap.tcl"
needs = ["build/flow/results/asap7/prach/eco1/6_final.odb"]
command = "make check-slvt-eco"
says = "SLVT SHARE FAIL: above"

[[fault]]
name = "clock_skew_early_register"
build = "FAULT_ODB_IN=build/flow/results/asap7/prach/eco1/6_final.odb FAULT_ODB_OUT=build/flow/results/asap7/prach/eco1/6_final.odb openroad -exit -no_init -no_splash -threads 3 tests/faults/clock_skew_early_register.tcl"
needs = ["build/flow/results/asap7/prach/eco1/6_final.odb", "build/flow/results/asap7/prach/eco1/6_final.spef"]
command = "make check-clock-skew-eco"
says = "port registers lie beyond"

[[fault]]
patch = "tests/faults/running_best_multicycle.patch"
needs = ["build/flow/results/asap7/prach/eco1/6_final.odb", "build/flow/results/asap7/prach/eco1/6_final.spef"]
command = "make check-running-best-eco"
says = "covers paths of the running-best register"
