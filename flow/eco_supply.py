# Supply strap pieces of a change order

import math
import re

from eco_netlist import EcoError


class StrapRule:
    def __init__(self, text):
        try:
            layer, width, spacing = text.split(":")
            self.layer = layer
            self.width = float(width)
            self.spacing = float(spacing)
        except ValueError:
            raise ValueError(f"a strap rule is LAYER:WIDTH:SPACING in um, not '{text}'")

    def __str__(self):
        return f"{self.layer} {self.width:.3f} um wide, {self.spacing:.3f} um apart"


def inside_polygon(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def within_die(rect, polygon):
    x0, y0, x1, y1 = rect
    corners = [(x0 + 0.5, y0 + 0.5), (x1 - 0.5, y0 + 0.5), (x0 + 0.5, y1 - 0.5), (x1 - 0.5, y1 - 0.5)]
    if not all(inside_polygon(corner, polygon) for corner in corners):
        return False
    return not any(x0 < x < x1 and y0 < y < y1 for x, y in polygon)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return math.hypot(dx, dy)


def read_supply(path, nets=("VDD", "VSS")):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    polygon = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    # Straps: special wires of the supply nets, by net and layer
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS", start)
    if start < 0 or end < 0:
        raise EcoError(f"{path} has no special nets")
    shapes = []
    net = None
    for statement in text[start:end].split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if header:
            net = header.group(1)
        if net not in nets:
            continue
        for layer, width, shape, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", statement):
            x0, y0, width = int(x0), int(y0), int(width)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width // 2
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise EcoError(f"{path}: a diagonal {layer} wire of {net}")
            shapes.append({"net": net, "layer": layer, "shape": shape, "rect": rect})
    return {"units": units, "die": polygon, "shapes": shapes}


def narrow_pieces(layout, rule):
    width = round(rule.width * layout["units"])
    pieces = []
    for shape in layout["shapes"]:
        if shape["layer"] != rule.layer or shape["shape"] != "STRIPE":
            continue
        x0, y0, x1, y1 = shape["rect"]
        across = min(x1 - x0, y1 - y0)
        if across < width:
            pieces.append(shape)
    return pieces


def widen(layout, rule, piece):
    """Grow a piece to the strap width away from the rest of its layer."""
    units = layout["units"]
    width = round(rule.width * units)
    spacing = round(rule.spacing * units)
    x0, y0, x1, y1 = piece["rect"]
    vertical = (x1 - x0) <= (y1 - y0)
    grow = width - ((x1 - x0) if vertical else (y1 - y0))
    if vertical:
        candidates = [(x0 - grow, y0, x1, y1), (x0, y0, x1 + grow, y1)]
    else:
        candidates = [(x0, y0 - grow, x1, y1), (x0, y0, x1, y1 + grow)]
    others = [shape for shape in layout["shapes"]
              if shape["layer"] == rule.layer and shape["net"] != piece["net"]]
    tried = []
    for candidate in candidates:
        if not within_die(candidate, layout["die"]):
            tried.append("leaves the die")
            continue
        nearest = min((gap(candidate, shape["rect"]) for shape in others), default=float("inf"))
        if nearest < spacing:
            tried.append(f"comes {nearest / units:.3f} um from a strap of another net")
            continue
        return candidate, nearest / units
    raise EcoError(f"the {piece['net']} piece on {rule.layer} at {microns(piece['rect'], units)} cannot be widened "
                   f"to {rule.width:.3f} um: " + ", ".join(tried))


def microns(rect, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in rect) + ")"


APPLY = r"""
# Widen each narrow strap piece and its pin shape
proc eco_same_box {box rect} {
  expr {[$box xMin] == [lindex $rect 0] && [$box yMin] == [lindex $rect 1] &&
        [$box xMax] == [lindex $rect 2] && [$box yMax] == [lindex $rect 3]}
}
set eco_supply_tech [ord::get_db_tech]
foreach entry $eco_supply_pieces {
  lassign $entry net layer_name old new
  set layer [$eco_supply_tech findLayer $layer_name]
  set supply_net [$eco_block findNet $net]
  set replaced 0
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [eco_same_box $box $old]} {
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$new STRIPE
        incr replaced
      }
    }
  }
  if {$replaced != 1} { error "change order: $replaced wires of $net on $layer_name at {$old}, expected 1" }

  # Rebuild the net's pins in their order, with the piece's shape widened
  set pins_replaced 0
  foreach bterm [$supply_net getBTerms] {
    set ports {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $layer && [eco_same_box $box $old]} { set rect $new; incr pins_replaced }
        lappend boxes [list [$box getTechLayer] $rect]
      }
      lappend ports [list [$bpin getPlacementStatus] $boxes]
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach port $ports {
      lassign $port status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes { odb::dbBox_create $bpin [lindex $box 0] {*}[lindex $box 1] }
      $bpin setPlacementStatus $status
    }
  }
  if {$pins_replaced != 1} { error "change order: $pins_replaced pin shapes of $net on $layer_name at {$old}, expected 1" }
  stage_note "widened the $net piece on $layer_name from {$old} to {$new}"
}
"""


def supply_change(def_path, rules):
    """Return the change script and report lines that widen every narrow strap piece."""
    layout = read_supply(def_path)
    units = layout["units"]
    entries = []
    lines = ["Supply straps"]
    for rule in rules:
        pieces = narrow_pieces(layout, rule)
        lines.append(f"  {rule.layer}: {len(pieces)} pieces narrower than {rule.width:.3f} um")
        for piece in pieces:
            rect, nearest = widen(layout, rule, piece)
            entries.append((piece["net"], rule.layer, piece["rect"], rect))
            lines.append(f"    {piece['net']} {microns(piece['rect'], units)} widened to {microns(rect, units)}, "
                         f"{nearest:.3f} um from the nearest strap of another net (at least {rule.spacing:.3f})")
    if not entries:
        return "", lines
    rows = " \\\n  ".join("{" + f"{net} {layer} {{{' '.join(map(str, old))}}} {{{' '.join(map(str, new))}}}" + "}"
                          for net, layer, old, new in entries)
    script = f"\nset eco_supply_pieces [list \\\n  {rows}]\n" + APPLY
    return script, lines
