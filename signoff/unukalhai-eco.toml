include = ["signoff/unukalhai.limits.toml", "signoff/unukalhai.common.toml"]
name = "unukalhai-eco-$variant"
design = "build/eco/src/design.json"

[vars]
variant = "reva"

# the patched RTL resynthesised by the flow's own synthesis (make eco-synth)
[files]
synth = "build/eco/synth/results/1_2_yosys.v"
odb = "build/eco/$variant/results/6_final.odb"
gds = "build/eco/$variant/results/6_final.gds"

# release 1.0's routed database, as make signoff-reva and make signoff-revb build it
# The edit session (flow/route_repair.tcl) takes the fill out and places it again around the new
# cells, and the patch replaces no cell. The check leaves fill out of placement itself, so nothing
# stands under except (FILLER_* there failed as matching no change in eco-reva-4).
[frozen]
start = "build/$variant/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# From the patch's synthesised size (make eco-patch, then make eco-plan on release 1.0's
# revision A netlist): 325 cells of eco/core_reset_patch.v, 301 of them in the round counter,
# on 425 nets (325 new, 100 that gain or lose a pin). The margins allow for buffers and hold
# cells of a closure round and for the router's clean-up rounds, which route the nets round a
# violation again.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 690

# release 1.0's RTL under the patched bench, and mutants of the changed lines (runs/eco-bench-1.rst),
# each caught by the long run's core resets past the repeat

[[fault]]
patch = "eco/faults/release_1_0_rtl.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/intake_repeat_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/intake_last_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/first_span_16.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/first_span_low.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/next_compare_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_from_code.patch"
fails = "bench"

[[rebuilt]]
committed = "views/$variant-1.1/unukalhai.lef"
built = "build/views/$variant-1.1/unukalhai.lef"

[[rebuilt]]
committed = "views/$variant-1.1/unukalhai_*.lib"
built = "build/views/$variant-1.1/unukalhai_*.lib"
