# Change script and report of a change order

import os
import re

from eco_netlist import EcoError, database_name

FILL_CELLS = [f"{cell}_ASAP7_75t_{flavour}" for flavour in ("L", "SL")
              for cell in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5")]

CHECK = r"""
if {[info commands stage_note] eq ""} {
  proc stage_note {text} { puts "stage: $text" }
}
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

proc eco_net_name {net} {
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# Check the mode against the stage's setting
set eco_stage_metal_only [expr {[info exists ::eco_metal_only] && $::eco_metal_only}]
if {$eco_mode eq "metal" && !$eco_stage_metal_only} {
  error "change order: this patch is metal-only, and the settings do not set eco_metal_only, so the stage's repair would add and resize cells"
}
if {$eco_mode eq "all" && $eco_stage_metal_only} {
  error "change order: this patch adds or removes cells, and the settings ask for a metal-only change"
}

# Check that the database is the one that the patch was made from
set eco_mismatches {}
foreach entry $eco_pin_moves {
  lassign $entry cell pin old new
  set inst [$eco_block findInst $cell]
  if {$inst eq "NULL"} { lappend eco_mismatches "no cell $cell"; continue }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { lappend eco_mismatches "no pin $cell/$pin"; continue }
  if {[eco_net_name [$iterm getNet]] ne $old} {
    lappend eco_mismatches "$cell/$pin is on '[eco_net_name [$iterm getNet]]', not '$old'"
  }
}
foreach entry $eco_port_moves {
  lassign $entry port old new
  set bterm [$eco_block findBTerm $port]
  if {$bterm eq "NULL"} { lappend eco_mismatches "no port $port"; continue }
  if {[eco_net_name [$bterm getNet]] ne $old} { lappend eco_mismatches "port $port is on '[eco_net_name [$bterm getNet]]', not '$old'" }
}
foreach entry [concat $eco_removed_cells $eco_renamed_cells] {
  set inst [$eco_block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} { lappend eco_mismatches "no cell [lindex $entry 0]" }
}
foreach entry $eco_new_cells {
  if {[$eco_block findInst [lindex $entry 0]] ne "NULL"} { lappend eco_mismatches "cell [lindex $entry 0] exists already" }
  if {[$eco_db findMaster [lindex $entry 1]] eq "NULL"} { lappend eco_mismatches "no master [lindex $entry 1]" }
}
foreach name $eco_new_nets {
  if {[$eco_block findNet $name] ne "NULL"} { lappend eco_mismatches "net $name exists already" }
}
foreach name $eco_fill_removed {
  if {[$eco_block findInst $name] eq "NULL"} { lappend eco_mismatches "no fill cell $name" }
}
if {[llength $eco_mismatches]} {
  error "change order: the database is not the one that the patch was made from ([llength $eco_mismatches] differences, first: [lindex $eco_mismatches 0])"
}
stage_note "change order: $eco_mode patch, [llength $eco_pin_moves] pins and [llength $eco_port_moves] ports to reconnect, [llength $eco_new_cells] cells to add, [llength $eco_removed_cells] to remove"

"""

FREE = r"""# Free the cells and nets that the patch edits from dont_touch, which spares carry
set eco_freed_cells {}
set eco_freed_nets {}
foreach name $eco_edited_cells {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend eco_freed_cells $name
  }
}
foreach name [concat $eco_touched_nets $eco_removed_nets] {
  set net [$eco_block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend eco_freed_nets $name
  }
}

"""

EDIT = r"""# Make the nets and cells
foreach name $eco_new_nets {
  odb::dbNet_create $eco_block $name
}
foreach name $eco_fill_removed {
  odb::dbInst_destroy [$eco_block findInst $name]
}
set eco_added {}
foreach entry $eco_new_cells {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $eco_block [$eco_db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set eco_added $name $inst
}

# Reconnect the pins, every old connection first
foreach entry $eco_pin_moves {
  lassign $entry cell pin old new
  set iterm [[$eco_block findInst $cell] findITerm $pin]
  if {$old ne ""} { $iterm disconnect }
}
foreach entry $eco_port_moves {
  lassign $entry port old new
  set bterm [$eco_block findBTerm $port]
  if {$old ne ""} { $bterm disconnect }
}
foreach entry $eco_pin_moves {
  lassign $entry cell pin old new
  if {$new eq ""} continue
  [[$eco_block findInst $cell] findITerm $pin] connect [$eco_block findNet $new]
}
foreach entry $eco_port_moves {
  lassign $entry port old new
  if {$new ne ""} { [$eco_block findBTerm $port] connect [$eco_block findNet $new] }
}
foreach entry $eco_new_pins {
  lassign $entry cell pin net
  [[dict get $eco_added $cell] findITerm $pin] connect [$eco_block findNet $net]
}

# Rename the spare flops that take new registers, and remove the dead cells
foreach entry $eco_renamed_cells {
  lassign $entry old new
  [$eco_block findInst $old] rename $new
}
"""

APPLY = CHECK + FREE + "global_route -start_incremental\n\n" + EDIT + r"""foreach entry $eco_removed_cells {
  odb::dbInst_destroy [$eco_block findInst [lindex $entry 0]]
}
foreach name $eco_removed_nets {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  odb::dbNet_destroy $net
}

# Legalize the new cells alone, with every other cell locked
if {[llength $eco_new_cells]} {
  set locked {}
  foreach inst [$eco_block getInsts] {
    if {[dict exists $eco_added [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set moved 0
  foreach entry $eco_new_cells {
    lassign $entry name master x y orient
    lassign [[dict get $eco_added $name] getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} { incr moved }
  }
  stage_note "change order: [llength $eco_new_cells] cells placed, $moved moved by legalization"
  filler_placement $eco_fill_cells
  global_connect
}

# Reroute the nets that the patch touched
set rerouted 0
foreach name $eco_touched_nets {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
set eco_drc_file [expr {[info exists ::env(REPORT_DIR)] ? "$::env(REPORT_DIR)/5_eco_patch_drc.rpt" : "eco_patch_drc.rpt"}]
detailed_route -output_drc $eco_drc_file -verbose 1
stage_note "change order: $rerouted nets rerouted"

# Give dont_touch back, except to the spares that became logic
foreach name $eco_freed_cells {
  set inst [$eco_block findInst $name]
  if {$inst ne "NULL" && $name ni $eco_used_spares} { $inst setDoNotTouch 1 }
}
foreach name $eco_freed_nets {
  set net [$eco_block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
"""


def tcl_word(text):
    if text is None or text == "":
        return "{}"
    if re.search(r"[{}\s]", text):
        raise EcoError(f"name '{text}' cannot be written into the change script")
    return "{" + text + "}"


def tcl_list(name, rows):
    lines = [f"set {name} {{"]
    for row in rows:
        if isinstance(row, (tuple, list)):
            lines.append("  {" + " ".join(tcl_word(str(value)) for value in row) + "}")
        else:
            lines.append("  " + tcl_word(str(row)))
    lines.append("}")
    return "\n".join(lines)


def write_script(order, cells, ports):
    routed = order.routed
    arguments = order.arguments

    def cell_name(name):
        return routed.database_names.get(name, database_name(name))

    def net_name(net):
        if net is None:
            return ""
        return routed.database_names.get("net:" + net, database_name(net))

    # Collect the edits by comparing the patched netlist with the routed one
    pin_moves = []
    new_pins = []
    for name, cell in cells.items():
        if name not in routed.cells:
            new_pins.extend((cell_name(name), pin, net_name(net)) for pin, net in sorted(cell.pins.items()) if net)
            continue
        old = routed.cells[name].pins
        for pin in sorted(set(old) | set(cell.pins)):
            if old.get(pin) != cell.pins.get(pin):
                pin_moves.append((cell_name(name), pin, net_name(old.get(pin)), net_name(cell.pins.get(pin))))
    port_moves = [(port, net_name(routed.ports[port][1]), net_name(net))
                  for port, (direction, net) in sorted(ports.items()) if routed.ports[port][1] != net]
    before = {key[4:] for key in routed.database_names if key.startswith("net:")}
    connected_before = set(routed.nets())
    after = set()
    for cell in cells.values():
        after.update(net for net in cell.pins.values() if net is not None)
    after.update(net for direction, net in ports.values() if net is not None)
    new_nets = sorted(after - before - {net for net in after if net.startswith("@constant")})
    removed_nets = sorted(net for net in connected_before - after if net in before)
    touched = set()
    for cell, pin, old, new in pin_moves:
        touched.update(value for value in (old, new) if value)
    touched.update(net for cell, pin, net in new_pins)
    for port, old, new in port_moves:
        touched.update(value for value in (old, new) if value)
    for name in order.removed:
        touched.update(net_name(net) for net in routed.cells[name].pins.values() if net is not None)
    touched -= {net_name(net) for net in removed_nets}
    new_cells = [(cell_name(cell.name), cell.master, cell.x, cell.y, cell.orient) for cell in order.new_cells]
    removed_cells = [(cell_name(name), routed.cells[name].master) for name in order.removed]
    renamed = [(cell_name(old), database_name(new)) for old, new in sorted(order.renamed.items())]
    fill_removed = [cell_name(name) for name in order.fill_removed]
    edited = sorted({cell for cell, pin, old, new in pin_moves}
                    | {row[0] for row in removed_cells} | {row[0] for row in renamed})
    used_spares = sorted(cell_name(gate.cell) for gate in order.gates if gate.how == "spare")

    mode_text = "metal-only" if order.mode == "metal" else "all-layer"
    header = [
        "# Change order patch",
        f"# {mode_text}, from {os.path.basename(arguments.netlist)} onto {os.path.basename(arguments.def_file)}",
        f"set eco_mode {order.mode}",
        tcl_list("eco_new_nets", new_nets),
        tcl_list("eco_new_cells", new_cells),
        tcl_list("eco_fill_removed", fill_removed),
        tcl_list("eco_pin_moves", pin_moves),
        tcl_list("eco_new_pins", new_pins),
        tcl_list("eco_port_moves", port_moves),
        tcl_list("eco_renamed_cells", renamed),
        tcl_list("eco_removed_cells", removed_cells),
        tcl_list("eco_removed_nets", [net_name(net) for net in removed_nets]),
        tcl_list("eco_touched_nets", sorted(touched)),
        tcl_list("eco_edited_cells", edited),
        tcl_list("eco_used_spares", used_spares),
        tcl_list("eco_fill_cells", FILL_CELLS),
    ]
    edits = "\n".join(header) + "\n"
    if getattr(order, "estimate_timing", None) is not None:
        order.estimate_timing(edits + "set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n" + FREE + EDIT)
    script = edits + APPLY + order.supply_script
    write_if_changed(arguments.tcl, script)
    order.note_summary = (len(pin_moves), len(port_moves), len(touched))
    write_report(order, cells, pin_moves + [(cell, pin, "", net) for cell, pin, net in new_pins],
                 port_moves, new_nets, removed_nets, touched, renamed)
    print(f"eco patch: wrote {arguments.tcl}: {len(pin_moves)} pins and {len(port_moves)} ports reconnected, "
          f"{len(new_cells)} cells added, {len(removed_cells)} removed, {len(touched)} nets rerouted", flush=True)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)


def write_report(order, cells, pin_moves, port_moves, new_nets, removed_nets, touched, renamed):
    routed = order.routed
    units = routed.units
    lines = ["Change order patch", ""]
    lines.append(f"routed layout     {order.arguments.def_file}")
    lines.append(f"changed netlist   {order.arguments.netlist}")
    lines.append(f"mode              {'metal-only' if order.mode == 'metal' else 'all-layer'}")
    kinds = {}
    for key in order.changed_keys:
        kinds[key.split(':')[0]] = kinds.get(key.split(':')[0], 0) + 1
    labels = {"next": "register next states", "pin": "macro and clock-gate inputs", "port": "output ports"}
    lines.append(f"changed points    {len(order.changed_keys)}" +
                 "".join(f", {count} {labels[kind]}" for kind, count in sorted(kinds.items())))
    lines.append("")

    lines.append("New registers")
    if not order.registers:
        lines.append("  none")
    chains = {gate.source: (port, following, length, gap) for gate, port, following, length, gap in order.stitched}
    for gate in order.registers:
        where = f"spare {gate.cell}" if gate.how == "spare" else f"new {gate.master}"
        lines.append(f"  {gate.source}: {where}, clock net {gate.clock_net} as register {gate.clock_register}")
        if gate.source in chains:
            port, following, length, gap = chains[gate.source]
            lines.append(f"    scan chain {port}, ahead of {following} ({gap:.1f} um), SE on its enable net, "
                         f"{length} flops on the chain")
        else:
            lines.append("    on no scan chain")
    lines.append("")
    lines.append("Deleted registers")
    if not order.deleted_registers:
        lines.append("  none")
    for name in order.deleted_registers:
        action = "removed, its scan chain joined across it" if order.mode == "all" else "left in place, unread"
        lines.append(f"  {name}: {action}")
    lines.append("")

    lines.append("Cells used by type")
    table = {}
    for gate in order.gates:
        master = cells[gate.cell].master if gate.cell in cells else gate.master
        row = table.setdefault(master, {"rewired": 0, "spare": 0, "new": 0})
        row[gate.how] += 1
    lines.append(f"  {'cell':<28} {'rewired':>8} {'spare':>8} {'new':>8}")
    for master, row in sorted(table.items()):
        lines.append(f"  {master:<28} {row['rewired']:>8} {row['spare']:>8} {row['new']:>8}")
    if not table:
        lines.append("  none")
    lines.append("")

    moved_nets = {new for cell, pin, old, new in pin_moves if new} | {old for cell, pin, old, new in pin_moves if old}
    lines.append(f"Nets reconnected: {len(pin_moves)} pins and {len(port_moves)} ports on {len(moved_nets)} nets, "
                 f"{len(new_nets)} new nets")
    lines.append(f"Nets rerouted: {len(touched)}")
    lines.append(f"Nets removed: {len(removed_nets)}")
    lines.append("")
    dead_left = [name for name in order.dead if name not in order.used_cells and name not in order.removed]
    lines.append(f"Dead cells: {len(order.removed)} removed, {len(dead_left)} left in place")
    for name in order.removed:
        lines.append(f"  removed {name} ({routed.cells[name].master})")
    for name in dead_left:
        lines.append(f"  left {name} ({routed.cells[name].master})")
    lines.append("")
    if order.new_cells:
        lines.append("New cells")
        for cell in order.new_cells:
            lines.append(f"  {cell.name} {cell.master} at ({cell.x / units:.3f}, {cell.y / units:.3f}) {cell.orient}")
        lines.append("")
    if renamed:
        lines.append("Renamed spare cells")
        for old, new in renamed:
            lines.append(f"  {old} -> {new}")
        lines.append("")
    estimate = getattr(order, "timing_estimate", None)
    lines.append("Timing estimate")
    if estimate is None:
        lines.append("  not run")
    else:
        lines.append(f"  {len(estimate)} endpoints whose slack the patch changes, in ps: routed slack of the layout, "
                     "delay that the patch adds, the two combined, and the slack on estimated wires alone")
        for check in ("setup", "hold"):
            rows = [entry for entry in estimate if entry[check]["added"] is not None and abs(entry[check]["added"]) >= 0.05]
            rows.sort(key=lambda entry: min(value for value in (entry[check]["projected"], entry[check]["estimated"], 1e9)
                                            if value is not None))
            lines.append(f"  {check}: {len(rows)} endpoints changed, the 20 lowest")
            lines.append(f"    {'endpoint':<52} {'routed':>9} {'added':>9} {'combined':>9} {'estimated':>9}")

            def shown(value):
                return f"{value:>+9.1f}" if value is not None else f"{'-':>9}"
            for entry in rows[:20]:
                figures = entry[check]
                lines.append(f"    {entry['endpoint']:<52} {shown(figures['base'])} {shown(figures['added'])} "
                             f"{shown(figures['projected'])} {shown(figures['estimated'])}")
        used_up = getattr(order, "estimate_used_up", [])
        lines.append(f"  endpoints that the patch slows under {order.arguments.estimate_margin:+.1f} ps: {len(used_up)}")
        for name, check, value in used_up[:20]:
            lines.append(f"    {name} {check} {value:+.1f}")
    lines.append("")
    lines.extend(order.supply_report)
    lines.append("")
    lines.append("Pin moves")
    for cell, pin, old, new in pin_moves:
        lines.append(f"  {cell}/{pin}: {old or '(open)'} -> {new or '(open)'}")
    for port, old, new in port_moves:
        lines.append(f"  port {port}: {old or '(open)'} -> {new or '(open)'}")
    write_if_changed(order.arguments.report, "\n".join(lines) + "\n")
