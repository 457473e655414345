include = "signoff/tbu_slice.limits.toml"
design = "designs/tbu_slice.json"

[files]
synth = "build/tbu_slice/results/asap7/tbu_slice/base/1_2_yosys.v"
odb = "build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb"
gds = "build/tbu_slice/results/asap7/tbu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tbu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_slice.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Per-slice port budgets, derived from the top's floorplan and clock skew in
# the specification, section on slice port budgets. The first entry that
# matches binds, so wr_ready comes ahead of the rest.
[[timing.port]]
name = "wr_ready"
modes = ["func"]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.609]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift mode keeps the functional budgets in picoseconds against its 10 ns
# clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.489]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# The floorplan check must fail when one SRAM leaves its pair.
[[fault]]
name = "sram_off_its_pair"
build = "openroad -no_init -exit tests/faults/move_sram.tcl"
command = "openroad -no_init -exit flow/check_slice_floorplan.tcl"
says = "check_slice_floorplan: FAIL"
needs = ["build/tbu_slice/results/asap7/tbu_slice/base/3_place.odb", "build/tbu_slice/results/asap7/tbu_slice/base/2_1_floorplan.odb"]

# The routed slice's own checks must fail on an M6 wire over a reserved
# track and on a hold buffer in the merge loop.
[[fault]]
name = "m6_wire_on_reserved_track"
build = "openroad -no_init -exit tests/cases/m6_on_reserved_track.tcl"
command = "openroad -no_init -exit flow/tbu_slice/reserved_tracks.tcl"
says = "FLW-0884"
needs = ["build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb"]

[[fault]]
name = "hold_buffer_in_merge_loop"
build = "openroad -no_init -exit tests/cases/merge_loop_hold_buffer.tcl"
command = "openroad -no_init -exit flow/tbu_slice/check_merge_loop.tcl"
says = "FLW-0888"
needs = ["build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb"]

# The IR run is fed where the top's via stacks land on the M5 straps, two
# on each crossing of a top M8 strap, as the specification's power grid
# section requires. The list is written by flow/tbu_slice/ir_sources.tcl
# from the top's floorplan database, and is generated again whenever the
# top's grid or the slice's straps move.
[power]
sources.VDD = [
  ["M5", 4.832, 1.168],
  ["M5", 4.832, 11.152],
  ["M5", 4.832, 11.344],
  ["M5", 4.832, 22.096],
  ["M5", 4.832, 22.288],
  ["M5", 4.832, 32.848],
  ["M5", 4.832, 33.040],
  ["M5", 4.832, 43.600],
  ["M5", 4.832, 43.792],
  ["M5", 4.832, 54.352],
  ["M5", 4.832, 54.544],
  ["M5", 4.832, 65.296],
  ["M5", 4.832, 65.488],
  ["M5", 4.832, 76.048],
  ["M5", 4.832, 76.240],
  ["M5", 4.832, 86.800],
  ["M5", 4.832, 86.992],
  ["M5", 4.832, 97.552],
  ["M5", 4.832, 97.744],
  ["M5", 9.120, 1.168],
  ["M5", 9.120, 11.152],
  ["M5", 9.120, 11.344],
  ["M5", 9.120, 22.096],
  ["M5", 9.120, 22.288],
  ["M5", 9.120, 32.848],
  ["M5", 9.120, 33.040],
  ["M5", 9.120, 43.600],
  ["M5", 9.120, 43.792],
  ["M5", 9.120, 54.352],
  ["M5", 9.120, 54.544],
  ["M5", 9.120, 65.296],
  ["M5", 9.120, 65.488],
  ["M5", 9.120, 76.048],
  ["M5", 9.120, 76.240],
  ["M5", 9.120, 86.800],
  ["M5", 9.120, 86.992],
  ["M5", 9.120, 97.552],
  ["M5", 9.120, 97.744],
  ["M5", 13.472, 1.168],
  ["M5", 13.472, 11.152],
  ["M5", 13.472, 11.344],
  ["M5", 13.472, 22.096],
  ["M5", 13.472, 22.288],
  ["M5", 13.472, 32.848],
  ["M5", 13.472, 33.040],
  ["M5", 13.472, 43.600],
  ["M5", 13.472, 43.792],
  ["M5", 13.472, 54.352],
  ["M5", 13.472, 54.544],
  ["M5", 13.472, 65.296],
  ["M5", 13.472, 65.488],
  ["M5", 13.472, 76.048],
  ["M5", 13.472, 76.240],
  ["M5", 13.472, 86.800],
  ["M5", 13.472, 86.992],
  ["M5", 13.472, 97.552],
  ["M5", 13.472, 97.744],
  ["M5", 17.760, 1.168],
  ["M5", 17.760, 11.152],
  ["M5", 17.760, 11.344],
  ["M5", 17.760, 22.096],
  ["M5", 17.760, 22.288],
  ["M5", 17.760, 32.848],
  ["M5", 17.760, 33.040],
  ["M5", 17.760, 43.600],
  ["M5", 17.760, 43.792],
  ["M5", 17.760, 54.352],
  ["M5", 17.760, 54.544],
  ["M5", 17.760, 65.296],
  ["M5", 17.760, 65.488],
  ["M5", 17.760, 76.048],
  ["M5", 17.760, 76.240],
  ["M5", 17.760, 86.800],
  ["M5", 17.760, 86.992],
  ["M5", 17.760, 97.552],
  ["M5", 17.760, 97.744],
  ["M5", 22.112, 1.168],
  ["M5", 22.112, 11.152],
  ["M5", 22.112, 11.344],
  ["M5", 22.112, 22.096],
  ["M5", 22.112, 22.288],
  ["M5", 22.112, 32.848],
  ["M5", 22.112, 33.040],
  ["M5", 22.112, 43.600],
  ["M5", 22.112, 43.792],
  ["M5", 22.112, 54.352],
  ["M5", 22.112, 54.544],
  ["M5", 22.112, 65.296],
  ["M5", 22.112, 65.488],
  ["M5", 22.112, 76.048],
  ["M5", 22.112, 76.240],
  ["M5", 22.112, 86.800],
  ["M5", 22.112, 86.992],
  ["M5", 22.112, 97.552],
  ["M5", 22.112, 97.744],
  ["M5", 26.400, 1.168],
  ["M5", 26.400, 11.152],
  ["M5", 26.400, 11.344],
  ["M5", 26.400, 22.096],
  ["M5", 26.400, 22.288],
  ["M5", 26.400, 32.848],
  ["M5", 26.400, 33.040],
  ["M5", 26.400, 43.600],
  ["M5", 26.400, 43.792],
  ["M5", 26.400, 54.352],
  ["M5", 26.400, 54.544],
  ["M5", 26.400, 65.296],
  ["M5", 26.400, 65.488],
  ["M5", 26.400, 76.048],
  ["M5", 26.400, 76.240],
  ["M5", 26.400, 86.800],
  ["M5", 26.400, 86.992],
  ["M5", 26.400, 97.552],
  ["M5", 26.400, 97.744],
  ["M5", 30.752, 1.168],
  ["M5", 30.752, 11.152],
  ["M5", 30.752, 11.344],
  ["M5", 30.752, 22.096],
  ["M5", 30.752, 22.288],
  ["M5", 30.752, 32.848],
  ["M5", 30.752, 33.040],
  ["M5", 30.752, 43.600],
  ["M5", 30.752, 43.792],
  ["M5", 30.752, 54.352],
  ["M5", 30.752, 54.544],
  ["M5", 30.752, 65.296],
  ["M5", 30.752, 65.488],
  ["M5", 30.752, 76.048],
  ["M5", 30.752, 76.240],
  ["M5", 30.752, 86.800],
  ["M5", 30.752, 86.992],
  ["M5", 30.752, 97.552],
  ["M5", 30.752, 97.744],
  ["M5", 35.040, 1.168],
  ["M5", 35.040, 11.152],
  ["M5", 35.040, 11.344],
  ["M5", 35.040, 22.096],
  ["M5", 35.040, 22.288],
  ["M5", 35.040, 32.848],
  ["M5", 35.040, 33.040],
  ["M5", 35.040, 43.600],
  ["M5", 35.040, 43.792],
  ["M5", 35.040, 54.352],
  ["M5", 35.040, 54.544],
  ["M5", 35.040, 65.296],
  ["M5", 35.040, 65.488],
  ["M5", 35.040, 76.048],
  ["M5", 35.040, 76.240],
  ["M5", 35.040, 86.800],
  ["M5", 35.040, 86.992],
  ["M5", 35.040, 97.552],
  ["M5", 35.040, 97.744],
  ["M5", 39.392, 1.168],
  ["M5", 39.392, 11.152],
  ["M5", 39.392, 11.344],
  ["M5", 39.392, 22.096],
  ["M5", 39.392, 22.288],
  ["M5", 39.392, 32.848],
  ["M5", 39.392, 33.040],
  ["M5", 39.392, 43.600],
  ["M5", 39.392, 43.792],
  ["M5", 39.392, 54.352],
  ["M5", 39.392, 54.544],
  ["M5", 39.392, 65.296],
  ["M5", 39.392, 65.488],
  ["M5", 39.392, 76.048],
  ["M5", 39.392, 76.240],
  ["M5", 39.392, 86.800],
  ["M5", 39.392, 86.992],
  ["M5", 39.392, 97.552],
  ["M5", 39.392, 97.744],
  ["M5", 43.680, 1.168],
  ["M5", 43.680, 11.152],
  ["M5", 43.680, 11.344],
  ["M5", 43.680, 22.096],
  ["M5", 43.680, 22.288],
  ["M5", 43.680, 32.848],
  ["M5", 43.680, 33.040],
  ["M5", 43.680, 43.600],
  ["M5", 43.680, 43.792],
  ["M5", 43.680, 54.352],
  ["M5", 43.680, 54.544],
  ["M5", 43.680, 65.296],
  ["M5", 43.680, 65.488],
  ["M5", 43.680, 76.048],
  ["M5", 43.680, 76.240],
  ["M5", 43.680, 86.800],
  ["M5", 43.680, 86.992],
  ["M5", 43.680, 97.552],
  ["M5", 43.680, 97.744],
  ["M5", 48.032, 1.168],
  ["M5", 48.032, 11.152],
  ["M5", 48.032, 11.344],
  ["M5", 48.032, 22.096],
  ["M5", 48.032, 22.288],
  ["M5", 48.032, 32.848],
  ["M5", 48.032, 33.040],
  ["M5", 48.032, 43.600],
  ["M5", 48.032, 43.792],
  ["M5", 48.032, 54.352],
  ["M5", 48.032, 54.544],
  ["M5", 48.032, 65.296],
  ["M5", 48.032, 65.488],
  ["M5", 48.032, 76.048],
  ["M5", 48.032, 76.240],
  ["M5", 48.032, 86.800],
  ["M5", 48.032, 86.992],
  ["M5", 48.032, 97.552],
  ["M5", 48.032, 97.744],
  ["M5", 52.320, 1.168],
  ["M5", 52.320, 11.152],
  ["M5", 52.320, 11.344],
  ["M5", 52.320, 22.096],
  ["M5", 52.320, 22.288],
  ["M5", 52.320, 32.848],
  ["M5", 52.320, 33.040],
  ["M5", 52.320, 43.600],
  ["M5", 52.320, 43.792],
  ["M5", 52.320, 54.352],
  ["M5", 52.320, 54.544],
  ["M5", 52.320, 65.296],
  ["M5", 52.320, 65.488],
  ["M5", 52.320, 76.048],
  ["M5", 52.320, 76.240],
  ["M5", 52.320, 86.800],
  ["M5", 52.320, 86.992],
  ["M5", 52.320, 97.552],
  ["M5", 52.320, 97.744],
  ["M5", 56.672, 1.168],
  ["M5", 56.672, 11.152],
  ["M5", 56.672, 11.344],
  ["M5", 56.672, 22.096],
  ["M5", 56.672, 22.288],
  ["M5", 56.672, 32.848],
  ["M5", 56.672, 33.040],
  ["M5", 56.672, 43.600],
  ["M5", 56.672, 43.792],
  ["M5", 56.672, 54.352],
  ["M5", 56.672, 54.544],
  ["M5", 56.672, 65.296],
  ["M5", 56.672, 65.488],
  ["M5", 56.672, 76.048],
  ["M5", 56.672, 76.240],
  ["M5", 56.672, 86.800],
  ["M5", 56.672, 86.992],
  ["M5", 56.672, 97.552],
  ["M5", 56.672, 97.744],
  ["M5", 60.960, 1.168],
  ["M5", 60.960, 11.152],
  ["M5", 60.960, 11.344],
  ["M5", 60.960, 22.096],
  ["M5", 60.960, 22.288],
  ["M5", 60.960, 32.848],
  ["M5", 60.960, 33.040],
  ["M5", 60.960, 43.600],
  ["M5", 60.960, 43.792],
  ["M5", 60.960, 54.352],
  ["M5", 60.960, 54.544],
  ["M5", 60.960, 65.296],
  ["M5", 60.960, 65.488],
  ["M5", 60.960, 76.048],
  ["M5", 60.960, 76.240],
  ["M5", 60.960, 86.800],
  ["M5", 60.960, 86.992],
  ["M5", 60.960, 97.552],
  ["M5", 60.960, 97.744],
  ["M5", 65.312, 1.168],
  ["M5", 65.312, 11.152],
  ["M5", 65.312, 11.344],
  ["M5", 65.312, 22.096],
  ["M5", 65.312, 22.288],
  ["M5", 65.312, 32.848],
  ["M5", 65.312, 33.040],
  ["M5", 65.312, 43.600],
  ["M5", 65.312, 43.792],
  ["M5", 65.312, 54.352],
  ["M5", 65.312, 54.544],
  ["M5", 65.312, 65.296],
  ["M5", 65.312, 65.488],
  ["M5", 65.312, 76.048],
  ["M5", 65.312, 76.240],
  ["M5", 65.312, 86.800],
  ["M5", 65.312, 86.992],
  ["M5", 65.312, 97.552],
  ["M5", 65.312, 97.744],
  ["M5", 69.600, 1.168],
  ["M5", 69.600, 11.152],
  ["M5", 69.600, 11.344],
  ["M5", 69.600, 22.096],
  ["M5", 69.600, 22.288],
  ["M5", 69.600, 32.848],
  ["M5", 69.600, 33.040],
  ["M5", 69.600, 43.600],
  ["M5", 69.600, 43.792],
  ["M5", 69.600, 54.352],
  ["M5", 69.600, 54.544],
  ["M5", 69.600, 65.296],
  ["M5", 69.600, 65.488],
  ["M5", 69.600, 76.048],
  ["M5", 69.600, 76.240],
  ["M5", 69.600, 86.800],
  ["M5", 69.600, 86.992],
  ["M5", 69.600, 97.552],
  ["M5", 69.600, 97.744],
  ["M5", 73.952, 1.168],
  ["M5", 73.952, 11.152],
  ["M5", 73.952, 11.344],
  ["M5", 73.952, 22.096],
  ["M5", 73.952, 22.288],
  ["M5", 73.952, 32.848],
  ["M5", 73.952, 33.040],
  ["M5", 73.952, 43.600],
  ["M5", 73.952, 43.792],
  ["M5", 73.952, 54.352],
  ["M5", 73.952, 54.544],
  ["M5", 73.952, 65.296],
  ["M5", 73.952, 65.488],
  ["M5", 73.952, 76.048],
  ["M5", 73.952, 76.240],
  ["M5", 73.952, 86.800],
  ["M5", 73.952, 86.992],
  ["M5", 73.952, 97.552],
  ["M5", 73.952, 97.744],
  ["M5", 78.240, 1.168],
  ["M5", 78.240, 11.152],
  ["M5", 78.240, 11.344],
  ["M5", 78.240, 22.096],
  ["M5", 78.240, 22.288],
  ["M5", 78.240, 32.848],
  ["M5", 78.240, 33.040],
  ["M5", 78.240, 43.600],
  ["M5", 78.240, 43.792],
  ["M5", 78.240, 54.352],
  ["M5", 78.240, 54.544],
  ["M5", 78.240, 65.296],
  ["M5", 78.240, 65.488],
  ["M5", 78.240, 76.048],
  ["M5", 78.240, 76.240],
  ["M5", 78.240, 86.800],
  ["M5", 78.240, 86.992],
  ["M5", 78.240, 97.552],
  ["M5", 78.240, 97.744],
  ["M5", 82.592, 1.168],
  ["M5", 82.592, 11.152],
  ["M5", 82.592, 11.344],
  ["M5", 82.592, 22.096],
  ["M5", 82.592, 22.288],
  ["M5", 82.592, 32.848],
  ["M5", 82.592, 33.040],
  ["M5", 82.592, 43.600],
  ["M5", 82.592, 43.792],
  ["M5", 82.592, 54.352],
  ["M5", 82.592, 54.544],
  ["M5", 82.592, 65.296],
  ["M5", 82.592, 65.488],
  ["M5", 82.592, 76.048],
  ["M5", 82.592, 76.240],
  ["M5", 82.592, 86.800],
  ["M5", 82.592, 86.992],
  ["M5", 82.592, 97.552],
  ["M5", 82.592, 97.744],
  ["M5", 86.880, 1.168],
  ["M5", 86.880, 11.152],
  ["M5", 86.880, 11.344],
  ["M5", 86.880, 22.096],
  ["M5", 86.880, 22.288],
  ["M5", 86.880, 32.848],
  ["M5", 86.880, 33.040],
  ["M5", 86.880, 43.600],
  ["M5", 86.880, 43.792],
  ["M5", 86.880, 54.352],
  ["M5", 86.880, 54.544],
  ["M5", 86.880, 65.296],
  ["M5", 86.880, 65.488],
  ["M5", 86.880, 76.048],
  ["M5", 86.880, 76.240],
  ["M5", 86.880, 86.800],
  ["M5", 86.880, 86.992],
  ["M5", 86.880, 97.552],
  ["M5", 86.880, 97.744],
  ["M5", 91.232, 1.168],
  ["M5", 91.232, 11.152],
  ["M5", 91.232, 11.344],
  ["M5", 91.232, 22.096],
  ["M5", 91.232, 22.288],
  ["M5", 91.232, 32.848],
  ["M5", 91.232, 33.040],
  ["M5", 91.232, 43.600],
  ["M5", 91.232, 43.792],
  ["M5", 91.232, 54.352],
  ["M5", 91.232, 54.544],
  ["M5", 91.232, 65.296],
  ["M5", 91.232, 65.488],
  ["M5", 91.232, 76.048],
  ["M5", 91.232, 76.240],
  ["M5", 91.232, 86.800],
  ["M5", 91.232, 86.992],
  ["M5", 91.232, 97.552],
  ["M5", 91.232, 97.744],
  ["M5", 95.520, 1.168],
  ["M5", 95.520, 11.152],
  ["M5", 95.520, 11.344],
  ["M5", 95.520, 22.096],
  ["M5", 95.520, 22.288],
  ["M5", 95.520, 32.848],
  ["M5", 95.520, 33.040],
  ["M5", 95.520, 43.600],
  ["M5", 95.520, 43.792],
  ["M5", 95.520, 54.352],
  ["M5", 95.520, 54.544],
  ["M5", 95.520, 65.296],
  ["M5", 95.520, 65.488],
  ["M5", 95.520, 76.048],
  ["M5", 95.520, 76.240],
  ["M5", 95.520, 86.800],
  ["M5", 95.520, 86.992],
  ["M5", 95.520, 97.552],
  ["M5", 95.520, 97.744],
  ["M5", 99.872, 1.168],
  ["M5", 99.872, 11.152],
  ["M5", 99.872, 11.344],
  ["M5", 99.872, 22.096],
  ["M5", 99.872, 22.288],
  ["M5", 99.872, 32.848],
  ["M5", 99.872, 33.040],
  ["M5", 99.872, 43.600],
  ["M5", 99.872, 43.792],
  ["M5", 99.872, 54.352],
  ["M5", 99.872, 54.544],
  ["M5", 99.872, 65.296],
  ["M5", 99.872, 65.488],
  ["M5", 99.872, 76.048],
  ["M5", 99.872, 76.240],
  ["M5", 99.872, 86.800],
  ["M5", 99.872, 86.992],
  ["M5", 99.872, 97.552],
  ["M5", 99.872, 97.744],
  ["M5", 104.160, 1.168],
  ["M5", 104.160, 11.152],
  ["M5", 104.160, 11.344],
  ["M5", 104.160, 22.096],
  ["M5", 104.160, 22.288],
  ["M5", 104.160, 32.848],
  ["M5", 104.160, 33.040],
  ["M5", 104.160, 43.600],
  ["M5", 104.160, 43.792],
  ["M5", 104.160, 54.352],
  ["M5", 104.160, 54.544],
  ["M5", 104.160, 65.296],
  ["M5", 104.160, 65.488],
  ["M5", 104.160, 76.048],
  ["M5", 104.160, 76.240],
  ["M5", 104.160, 86.800],
  ["M5", 104.160, 86.992],
  ["M5", 104.160, 97.552],
  ["M5", 104.160, 97.744]
]
sources.VSS = [
  ["M5", 4.320, 9.232],
  ["M5", 4.320, 9.424],
  ["M5", 4.320, 19.984],
  ["M5", 4.320, 20.176],
  ["M5", 4.320, 30.736],
  ["M5", 4.320, 30.928],
  ["M5", 4.320, 41.680],
  ["M5", 4.320, 41.872],
  ["M5", 4.320, 52.432],
  ["M5", 4.320, 52.624],
  ["M5", 4.320, 63.184],
  ["M5", 4.320, 63.376],
  ["M5", 4.320, 73.936],
  ["M5", 4.320, 74.128],
  ["M5", 4.320, 84.880],
  ["M5", 4.320, 85.072],
  ["M5", 4.320, 95.632],
  ["M5", 4.320, 95.824],
  ["M5", 8.672, 9.232],
  ["M5", 8.672, 9.424],
  ["M5", 8.672, 19.984],
  ["M5", 8.672, 20.176],
  ["M5", 8.672, 30.736],
  ["M5", 8.672, 30.928],
  ["M5", 8.672, 41.680],
  ["M5", 8.672, 41.872],
  ["M5", 8.672, 52.432],
  ["M5", 8.672, 52.624],
  ["M5", 8.672, 63.184],
  ["M5", 8.672, 63.376],
  ["M5", 8.672, 73.936],
  ["M5", 8.672, 74.128],
  ["M5", 8.672, 84.880],
  ["M5", 8.672, 85.072],
  ["M5", 8.672, 95.632],
  ["M5", 8.672, 95.824],
  ["M5", 12.960, 9.232],
  ["M5", 12.960, 9.424],
  ["M5", 12.960, 19.984],
  ["M5", 12.960, 20.176],
  ["M5", 12.960, 30.736],
  ["M5", 12.960, 30.928],
  ["M5", 12.960, 41.680],
  ["M5", 12.960, 41.872],
  ["M5", 12.960, 52.432],
  ["M5", 12.960, 52.624],
  ["M5", 12.960, 63.184],
  ["M5", 12.960, 63.376],
  ["M5", 12.960, 73.936],
  ["M5", 12.960, 74.128],
  ["M5", 12.960, 84.880],
  ["M5", 12.960, 85.072],
  ["M5", 12.960, 95.632],
  ["M5", 12.960, 95.824],
  ["M5", 17.312, 9.232],
  ["M5", 17.312, 9.424],
  ["M5", 17.312, 19.984],
  ["M5", 17.312, 20.176],
  ["M5", 17.312, 30.736],
  ["M5", 17.312, 30.928],
  ["M5", 17.312, 41.680],
  ["M5", 17.312, 41.872],
  ["M5", 17.312, 52.432],
  ["M5", 17.312, 52.624],
  ["M5", 17.312, 63.184],
  ["M5", 17.312, 63.376],
  ["M5", 17.312, 73.936],
  ["M5", 17.312, 74.128],
  ["M5", 17.312, 84.880],
  ["M5", 17.312, 85.072],
  ["M5", 17.312, 95.632],
  ["M5", 17.312, 95.824],
  ["M5", 21.600, 9.232],
  ["M5", 21.600, 9.424],
  ["M5", 21.600, 19.984],
  ["M5", 21.600, 20.176],
  ["M5", 21.600, 30.736],
  ["M5", 21.600, 30.928],
  ["M5", 21.600, 41.680],
  ["M5", 21.600, 41.872],
  ["M5", 21.600, 52.432],
  ["M5", 21.600, 52.624],
  ["M5", 21.600, 63.184],
  ["M5", 21.600, 63.376],
  ["M5", 21.600, 73.936],
  ["M5", 21.600, 74.128],
  ["M5", 21.600, 84.880],
  ["M5", 21.600, 85.072],
  ["M5", 21.600, 95.632],
  ["M5", 21.600, 95.824],
  ["M5", 25.952, 9.232],
  ["M5", 25.952, 9.424],
  ["M5", 25.952, 19.984],
  ["M5", 25.952, 20.176],
  ["M5", 25.952, 30.736],
  ["M5", 25.952, 30.928],
  ["M5", 25.952, 41.680],
  ["M5", 25.952, 41.872],
  ["M5", 25.952, 52.432],
  ["M5", 25.952, 52.624],
  ["M5", 25.952, 63.184],
  ["M5", 25.952, 63.376],
  ["M5", 25.952, 73.936],
  ["M5", 25.952, 74.128],
  ["M5", 25.952, 84.880],
  ["M5", 25.952, 85.072],
  ["M5", 25.952, 95.632],
  ["M5", 25.952, 95.824],
  ["M5", 30.240, 9.232],
  ["M5", 30.240, 9.424],
  ["M5", 30.240, 19.984],
  ["M5", 30.240, 20.176],
  ["M5", 30.240, 30.736],
  ["M5", 30.240, 30.928],
  ["M5", 30.240, 41.680],
  ["M5", 30.240, 41.872],
  ["M5", 30.240, 52.432],
  ["M5", 30.240, 52.624],
  ["M5", 30.240, 63.184],
  ["M5", 30.240, 63.376],
  ["M5", 30.240, 73.936],
  ["M5", 30.240, 74.128],
  ["M5", 30.240, 84.880],
  ["M5", 30.240, 85.072],
  ["M5", 30.240, 95.632],
  ["M5", 30.240, 95.824],
  ["M5", 34.592, 9.232],
  ["M5", 34.592, 9.424],
  ["M5", 34.592, 19.984],
  ["M5", 34.592, 20.176],
  ["M5", 34.592, 30.736],
  ["M5", 34.592, 30.928],
  ["M5", 34.592, 41.680],
  ["M5", 34.592, 41.872],
  ["M5", 34.592, 52.432],
  ["M5", 34.592, 52.624],
  ["M5", 34.592, 63.184],
  ["M5", 34.592, 63.376],
  ["M5", 34.592, 73.936],
  ["M5", 34.592, 74.128],
  ["M5", 34.592, 84.880],
  ["M5", 34.592, 85.072],
  ["M5", 34.592, 95.632],
  ["M5", 34.592, 95.824],
  ["M5", 38.880, 9.232],
  ["M5", 38.880, 9.424],
  ["M5", 38.880, 19.984],
  ["M5", 38.880, 20.176],
  ["M5", 38.880, 30.736],
  ["M5", 38.880, 30.928],
  ["M5", 38.880, 41.680],
  ["M5", 38.880, 41.872],
  ["M5", 38.880, 52.432],
  ["M5", 38.880, 52.624],
  ["M5", 38.880, 63.184],
  ["M5", 38.880, 63.376],
  ["M5", 38.880, 73.936],
  ["M5", 38.880, 74.128],
  ["M5", 38.880, 84.880],
  ["M5", 38.880, 85.072],
  ["M5", 38.880, 95.632],
  ["M5", 38.880, 95.824],
  ["M5", 43.232, 9.232],
  ["M5", 43.232, 9.424],
  ["M5", 43.232, 19.984],
  ["M5", 43.232, 20.176],
  ["M5", 43.232, 30.736],
  ["M5", 43.232, 30.928],
  ["M5", 43.232, 41.680],
  ["M5", 43.232, 41.872],
  ["M5", 43.232, 52.432],
  ["M5", 43.232, 52.624],
  ["M5", 43.232, 63.184],
  ["M5", 43.232, 63.376],
  ["M5", 43.232, 73.936],
  ["M5", 43.232, 74.128],
  ["M5", 43.232, 84.880],
  ["M5", 43.232, 85.072],
  ["M5", 43.232, 95.632],
  ["M5", 43.232, 95.824],
  ["M5", 47.520, 9.232],
  ["M5", 47.520, 9.424],
  ["M5", 47.520, 19.984],
  ["M5", 47.520, 20.176],
  ["M5", 47.520, 30.736],
  ["M5", 47.520, 30.928],
  ["M5", 47.520, 41.680],
  ["M5", 47.520, 41.872],
  ["M5", 47.520, 52.432],
  ["M5", 47.520, 52.624],
  ["M5", 47.520, 63.184],
  ["M5", 47.520, 63.376],
  ["M5", 47.520, 73.936],
  ["M5", 47.520, 74.128],
  ["M5", 47.520, 84.880],
  ["M5", 47.520, 85.072],
  ["M5", 47.520, 95.632],
  ["M5", 47.520, 95.824],
  ["M5", 51.872, 9.232],
  ["M5", 51.872, 9.424],
  ["M5", 51.872, 19.984],
  ["M5", 51.872, 20.176],
  ["M5", 51.872, 30.736],
  ["M5", 51.872, 30.928],
  ["M5", 51.872, 41.680],
  ["M5", 51.872, 41.872],
  ["M5", 51.872, 52.432],
  ["M5", 51.872, 52.624],
  ["M5", 51.872, 63.184],
  ["M5", 51.872, 63.376],
  ["M5", 51.872, 73.936],
  ["M5", 51.872, 74.128],
  ["M5", 51.872, 84.880],
  ["M5", 51.872, 85.072],
  ["M5", 51.872, 95.632],
  ["M5", 51.872, 95.824],
  ["M5", 56.160, 9.232],
  ["M5", 56.160, 9.424],
  ["M5", 56.160, 19.984],
  ["M5", 56.160, 20.176],
  ["M5", 56.160, 30.736],
  ["M5", 56.160, 30.928],
  ["M5", 56.160, 41.680],
  ["M5", 56.160, 41.872],
  ["M5", 56.160, 52.432],
  ["M5", 56.160, 52.624],
  ["M5", 56.160, 63.184],
  ["M5", 56.160, 63.376],
  ["M5", 56.160, 73.936],
  ["M5", 56.160, 74.128],
  ["M5", 56.160, 84.880],
  ["M5", 56.160, 85.072],
  ["M5", 56.160, 95.632],
  ["M5", 56.160, 95.824],
  ["M5", 60.512, 9.232],
  ["M5", 60.512, 9.424],
  ["M5", 60.512, 19.984],
  ["M5", 60.512, 20.176],
  ["M5", 60.512, 30.736],
  ["M5", 60.512, 30.928],
  ["M5", 60.512, 41.680],
  ["M5", 60.512, 41.872],
  ["M5", 60.512, 52.432],
  ["M5", 60.512, 52.624],
  ["M5", 60.512, 63.184],
  ["M5", 60.512, 63.376],
  ["M5", 60.512, 73.936],
  ["M5", 60.512, 74.128],
  ["M5", 60.512, 84.880],
  ["M5", 60.512, 85.072],
  ["M5", 60.512, 95.632],
  ["M5", 60.512, 95.824],
  ["M5", 64.800, 9.232],
  ["M5", 64.800, 9.424],
  ["M5", 64.800, 19.984],
  ["M5", 64.800, 20.176],
  ["M5", 64.800, 30.736],
  ["M5", 64.800, 30.928],
  ["M5", 64.800, 41.680],
  ["M5", 64.800, 41.872],
  ["M5", 64.800, 52.432],
  ["M5", 64.800, 52.624],
  ["M5", 64.800, 63.184],
  ["M5", 64.800, 63.376],
  ["M5", 64.800, 73.936],
  ["M5", 64.800, 74.128],
  ["M5", 64.800, 84.880],
  ["M5", 64.800, 85.072],
  ["M5", 64.800, 95.632],
  ["M5", 64.800, 95.824],
  ["M5", 69.152, 9.232],
  ["M5", 69.152, 9.424],
  ["M5", 69.152, 19.984],
  ["M5", 69.152, 20.176],
  ["M5", 69.152, 30.736],
  ["M5", 69.152, 30.928],
  ["M5", 69.152, 41.680],
  ["M5", 69.152, 41.872],
  ["M5", 69.152, 52.432],
  ["M5", 69.152, 52.624],
  ["M5", 69.152, 63.184],
  ["M5", 69.152, 63.376],
  ["M5", 69.152, 73.936],
  ["M5", 69.152, 74.128],
  ["M5", 69.152, 84.880],
  ["M5", 69.152, 85.072],
  ["M5", 69.152, 95.632],
  ["M5", 69.152, 95.824],
  ["M5", 73.440, 9.232],
  ["M5", 73.440, 9.424],
  ["M5", 73.440, 19.984],
  ["M5", 73.440, 20.176],
  ["M5", 73.440, 30.736],
  ["M5", 73.440, 30.928],
  ["M5", 73.440, 41.680],
  ["M5", 73.440, 41.872],
  ["M5", 73.440, 52.432],
  ["M5", 73.440, 52.624],
  ["M5", 73.440, 63.184],
  ["M5", 73.440, 63.376],
  ["M5", 73.440, 73.936],
  ["M5", 73.440, 74.128],
  ["M5", 73.440, 84.880],
  ["M5", 73.440, 85.072],
  ["M5", 73.440, 95.632],
  ["M5", 73.440, 95.824],
  ["M5", 77.792, 9.232],
  ["M5", 77.792, 9.424],
  ["M5", 77.792, 19.984],
  ["M5", 77.792, 20.176],
  ["M5", 77.792, 30.736],
  ["M5", 77.792, 30.928],
  ["M5", 77.792, 41.680],
  ["M5", 77.792, 41.872],
  ["M5", 77.792, 52.432],
  ["M5", 77.792, 52.624],
  ["M5", 77.792, 63.184],
  ["M5", 77.792, 63.376],
  ["M5", 77.792, 73.936],
  ["M5", 77.792, 74.128],
  ["M5", 77.792, 84.880],
  ["M5", 77.792, 85.072],
  ["M5", 77.792, 95.632],
  ["M5", 77.792, 95.824],
  ["M5", 82.080, 9.232],
  ["M5", 82.080, 9.424],
  ["M5", 82.080, 19.984],
  ["M5", 82.080, 20.176],
  ["M5", 82.080, 30.736],
  ["M5", 82.080, 30.928],
  ["M5", 82.080, 41.680],
  ["M5", 82.080, 41.872],
  ["M5", 82.080, 52.432],
  ["M5", 82.080, 52.624],
  ["M5", 82.080, 63.184],
  ["M5", 82.080, 63.376],
  ["M5", 82.080, 73.936],
  ["M5", 82.080, 74.128],
  ["M5", 82.080, 84.880],
  ["M5", 82.080, 85.072],
  ["M5", 82.080, 95.632],
  ["M5", 82.080, 95.824],
  ["M5", 86.432, 9.232],
  ["M5", 86.432, 9.424],
  ["M5", 86.432, 19.984],
  ["M5", 86.432, 20.176],
  ["M5", 86.432, 30.736],
  ["M5", 86.432, 30.928],
  ["M5", 86.432, 41.680],
  ["M5", 86.432, 41.872],
  ["M5", 86.432, 52.432],
  ["M5", 86.432, 52.624],
  ["M5", 86.432, 63.184],
  ["M5", 86.432, 63.376],
  ["M5", 86.432, 73.936],
  ["M5", 86.432, 74.128],
  ["M5", 86.432, 84.880],
  ["M5", 86.432, 85.072],
  ["M5", 86.432, 95.632],
  ["M5", 86.432, 95.824],
  ["M5", 90.720, 9.232],
  ["M5", 90.720, 9.424],
  ["M5", 90.720, 19.984],
  ["M5", 90.720, 20.176],
  ["M5", 90.720, 30.736],
  ["M5", 90.720, 30.928],
  ["M5", 90.720, 41.680],
  ["M5", 90.720, 41.872],
  ["M5", 90.720, 52.432],
  ["M5", 90.720, 52.624],
  ["M5", 90.720, 63.184],
  ["M5", 90.720, 63.376],
  ["M5", 90.720, 73.936],
  ["M5", 90.720, 74.128],
  ["M5", 90.720, 84.880],
  ["M5", 90.720, 85.072],
  ["M5", 90.720, 95.632],
  ["M5", 90.720, 95.824],
  ["M5", 95.072, 9.232],
  ["M5", 95.072, 9.424],
  ["M5", 95.072, 19.984],
  ["M5", 95.072, 20.176],
  ["M5", 95.072, 30.736],
  ["M5", 95.072, 30.928],
  ["M5", 95.072, 41.680],
  ["M5", 95.072, 41.872],
  ["M5", 95.072, 52.432],
  ["M5", 95.072, 52.624],
  ["M5", 95.072, 63.184],
  ["M5", 95.072, 63.376],
  ["M5", 95.072, 73.936],
  ["M5", 95.072, 74.128],
  ["M5", 95.072, 84.880],
  ["M5", 95.072, 85.072],
  ["M5", 95.072, 95.632],
  ["M5", 95.072, 95.824],
  ["M5", 99.360, 9.232],
  ["M5", 99.360, 9.424],
  ["M5", 99.360, 19.984],
  ["M5", 99.360, 20.176],
  ["M5", 99.360, 30.736],
  ["M5", 99.360, 30.928],
  ["M5", 99.360, 41.680],
  ["M5", 99.360, 41.872],
  ["M5", 99.360, 52.432],
  ["M5", 99.360, 52.624],
  ["M5", 99.360, 63.184],
  ["M5", 99.360, 63.376],
  ["M5", 99.360, 73.936],
  ["M5", 99.360, 74.128],
  ["M5", 99.360, 84.880],
  ["M5", 99.360, 85.072],
  ["M5", 99.360, 95.632],
  ["M5", 99.360, 95.824],
  ["M5", 103.712, 9.232],
  ["M5", 103.712, 9.424],
  ["M5", 103.712, 19.984],
  ["M5", 103.712, 20.176],
  ["M5", 103.712, 30.736],
  ["M5", 103.712, 30.928],
  ["M5", 103.712, 41.680],
  ["M5", 103.712, 41.872],
  ["M5", 103.712, 52.432],
  ["M5", 103.712, 52.624],
  ["M5", 103.712, 63.184],
  ["M5", 103.712, 63.376],
  ["M5", 103.712, 73.936],
  ["M5", 103.712, 74.128],
  ["M5", 103.712, 84.880],
  ["M5", 103.712, 85.072],
  ["M5", 103.712, 95.632],
  ["M5", 103.712, 95.824]
]
