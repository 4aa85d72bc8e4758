# CLIPS ECO timing repair on the routes

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import Flow

from eco_common import legalize, rehook_loads, snapshot, unroute_changed, write_lines

flow = Flow()
flow_dir = flow.flow_dir
source = os.environ["INPUT"]
target = os.environ["OUTPUT"]


def say(line):
    print(f"eco_repair: {line}", flush=True)


# Load the routed ECO and its extracted parasitics at both corners
flow.tcl("source flow/common.tcl")
flow.tcl("read_corner_libraries $repair_flavours")
flow.design.readDb(f"{flow_dir}/{source}.odb")
block = flow.block
flow.tcl("set ::clock_tree_built 1")
flow.tcl("read_constraints constraints/ilvaite_hrc_flow.sdc")
flow.tcl("source $platform_dir/setRC.tcl")
flow.tcl("set_dont_use $place_dont_use")
flow.tcl("set_routing_layers -signal $bottom_routing_layer-$top_routing_layer "
         "-clock $bottom_clock_layer-$top_routing_layer")
for corner in flow.words("list $slow_corner $fast_corner"):
    flow.tcl(f"read_spef -corner {corner} {flow_dir}/{source}.spef")
flow.tcl(f"stage_report {source}_extracted")

# Load every net's guides into the router. After -start_incremental on a routed database the router
# holds no route for an old net, so a repair that rebuffers one skips it (RSZ-0075) or, where a load
# shares the driver's gcell, stops (RSZ-0074), as the base flow's second repair does in every build.
before = snapshot(block)
flow.tcl("global_route -start_incremental")
if flow.tcl("grt::have_routes") != "1":
    flow.fail("the database holds no guides to load into the global router")

# Move the new cells' loads off the roots of the base's buffer trees. On the ECO's first extracted
# route the core reset's root net carried the new cones' reset loads, and the reset-gated paths of
# the base lost up to 14 ps.
new_cells = set(open(f"{flow_dir}/reports/clips_new_cells.txt").read().split())
moved_loads = rehook_loads(block, new_cells)
for pin, old, new in moved_loads:
    say(f"{pin}: from {old} to {new}")
say(f"{len(moved_loads)} loads of new cells moved onto nearer nets of the same signal")

# Keep the base out of the repair. Only the ECO's own cells may be resized, and only the nets whose
# pins the ECO changed may be buffered, so that no path that the ECO left alone loses margin.
changed_nets = set(open(f"{flow_dir}/reports/clips_3_grt_nets.txt").read().split())
changed_nets |= {name for _, old, new in moved_loads for name in (old, new)}
protected_cells = [inst for inst in block.getInsts() if inst.getName() not in new_cells]
protected_nets = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in changed_nets]
for item in protected_cells + protected_nets:
    item.setDoNotTouch(True)
say(f"{len(protected_cells)} cells and {len(protected_nets)} nets of the base held unchanged")

# Repair slew, setup at SS and hold at both corners
flow.tcl("repair_design -slew_margin $eco_slew_margin")
flow.tcl("repair_timing -setup -setup_margin $eco_setup_margin")

# Let hold repair buffer the base endpoints that the ECO brought near a miss. Every hold slack of the
# base at FF was at least 7.9 ps on the flow's constraints, so an endpoint under 4 ps lost that margin
# to the ECO. On the first ECO, align.delay[8] fell to -0.4 ps after its capture leaf was rerouted and
# the router took up its launch flop's output wire, which the ECO had not changed.
released = flow.tcl("""
  set names {}
  foreach path_end [find_timing_paths -path_delay min -corner $fast_corner -slack_max 4 -group_path_count 100000 -endpoint_path_count 1] {
    set net [get_nets -quiet -of_objects [$path_end pin]]
    if {$net ne ""} {
      lappend names [[sta::sta_to_db_net $net] getName]
    }
  }
  join [lsort -unique $names] "\n"
""").split()
for name in released:
    net = block.findNet(name)
    if net is not None and name not in changed_nets:
        net.setDoNotTouch(False)
        say(f"{name}: released for hold repair")
write_lines(f"{flow_dir}/reports/{target}_hold_released.txt", released)
flow.tcl("repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent")
for item in protected_cells + protected_nets:
    item.setDoNotTouch(False)

# Put a buffer ahead of each endpoint that still misses hold at FF. On E2, hold repair stopped on a
# released net of the base (RSZ-3009, no loads that it may move, since the loads were dont_touch) and
# left align.delay[8] at -0.8 ps.
leftover = flow.tcl("""
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner $fast_corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  join [lsort -unique $pins] "\n"
""").split("\n")
for index, pin in enumerate(pin for pin in leftover if pin):
    flow.tcl(f"insert_buffer -buffer_cell [lindex $min_buffer 0] -load_pins [get_pins {{{pin}}}] "
             f"-buffer_name clips_hold_{index} -net_name clips_hold_{index}_net")
    say(f"{pin}: hold buffer clips_hold_{index}")

# Legalize the new and resized cells alone, and route again what changed
nets_before, cells_before = before
changed_cells = {inst.getName() for inst in block.getInsts()
                 if cells_before.get(inst.getName(), (None,))[0] != inst.getMaster().getName()}
moved = legalize(flow, block, changed_cells)
if moved:
    flow.fail(f"legalization moved {len(moved)} cells that the repair did not change, {moved[:5]}")
rerouted = unroute_changed(block, before)
overflow = flow.tcl(f"routed_overflow {flow_dir}/reports/{target}_congestion.rpt -end_incremental -allow_congestion")
say(f"{len(changed_cells)} cells added or resized, {len(rerouted)} nets routed again, global route overflow {overflow}")
write_lines(f"{flow_dir}/reports/{target}_cells.txt", sorted(changed_cells))
write_lines(f"{flow_dir}/reports/{target}_nets.txt", rerouted)
flow.tcl(f"stage_report {target}")
flow.design.writeDb(f"{flow_dir}/{target}.odb")
flow.finish("eco_repair")
