# run from the project root: openroad -python -no_init -threads 4 -exit flow/wire_rc_study.py
# RESULTS names the routed build's results folder, OUT the folder for the tables

import math
import os
import statistics
from collections import defaultdict

import odb
import openroad
from openroad import Design, Tech

results = os.environ.get("RESULTS", "build/flow3/results/ihp-sg13g2/chlorite_cse/base")
out = os.environ.get("OUT", "build/h_rc")
path_count = int(os.environ.get("PATHS", "300"))
shown_paths = 20
proposal = "flow/wire_rc.tcl"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
vias = ["Via1", "Via2", "Via3", "Via4"]
os.makedirs(out, exist_ok=True)
summary = open(f"{out}/wire_rc_study.txt", "w")


def say(text=""):
    print(text)
    summary.write(text + "\n")
    summary.flush()


tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# design, func mode at both corners as the flow defines them
os.environ["SIGNOFF_MODE"] = "func"
tcl("define_corners slow fast")
for corner, library in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")):
    tcl(f"read_liberty -corner {corner} {platform}/lib/sg13g2_stdcell_{library}.lib")
for macro in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"):
    tcl(f"read_liberty -corner slow {sram}/{macro}_slow_1p08V_125C.lib")
    tcl(f"read_liberty -corner fast {sram}/{macro}_fast_1p32V_m55C.lib")
tcl(f"read_db {results}/5_3_fillcell.odb")
tcl("set ::clock_tree_built 1")
tcl("read_sdc flow/chlorite_cse.sdc")
tcl("set_propagated_clock [all_clocks]")
tcl("suppress_message STA 1010")
tcl("suppress_message EST 26")

tcl(r"""
proc study_paths {count file} {
  set stream [open $file w]
  set skipped 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    if {[catch {path_line $path} line]} {
      incr skipped
      puts "study_paths: [get_full_name [get_property $path endpoint]] [get_property $path slack]: $line"
    } else {
      puts $stream $line
    }
  }
  close $stream
  return $skipped
}

proc path_line {path} {
    set nets {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set from "port:[get_full_name $start]"
    } else {
      set from "cell:[get_full_name [get_cells -of_objects $start]]"
    }
    return [join [list [get_property $path slack] $from [get_full_name [get_property $path endpoint]] {*}$nets] "\t"]
}

proc path_figures {pairs} {
  set rows {}
  foreach {from to} $pairs {
    lassign [split $from :] kind name
    set start [expr {$kind eq "port" ? [get_ports $name] : [get_cells $name]}]
    set path [lindex [find_timing_paths -path_delay max -corner slow -from $start -to $to] 0]
    lappend rows [format "%.4f %.4f %.4f" [get_property $path slack] [expr {[$path data_arrival_time] * 1e9}] \
      [expr {[$path target_clk_delay] * 1e9}]]
  }
  return [join $rows "\n"]
}
""")


def worst_figures():
    wns = float(tcl("sta::format_time [sta::worst_slack_cmd max] 4"))
    tns = float(tcl("sta::format_time [sta::total_negative_slack_cmd max] 4"))
    return wns, tns


# spef reading
def spef_nets(file, wanted):
    """total capacitance (pF) and summed resistance (ohm) of the wanted nets"""
    names = {}
    nets = {}
    r_scale = 1.0
    current = None
    section = None
    with open(file) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                r_scale = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1e3}[line.split()[2]]
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()
                name = names.get(name, name).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(cap), 0.0]
                section = None
            elif current is None:
                if line[0] == "*" and line[1:2].isdigit() and not nets:
                    index, name = line.split()
                    names[index] = name
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3]) * r_scale
    return nets


def estimate(kind, tag):
    file = f"{out}/{tag}.spef"
    tcl(f"estimate_parasitics -{kind} -spef_file {file}")
    for candidate in (file, f"{out}/{tag}_slow.spef", f"{out}/{tag}.spef_slow"):
        if os.path.exists(candidate):
            return candidate
    raise RuntimeError(f"no spef written for {tag}: {os.listdir(out)}")


def platform_rc():
    tcl(f"source {platform}/setRC.tcl")


# platform values
platform_values = {}
with open(f"{platform}/setRC.tcl") as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(fields[1::2], fields[2::2])) if fields[0] == "set_layer_rc" else {}
        if fields[0] == "set_layer_rc":
            key = options.get("-layer", options.get("-via"))
        else:
            key = fields[1][1:]
            options = dict(zip(fields[2::2], fields[3::2]))
        platform_values[key] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))

# extracted parasitics: worst paths and their nets
tcl(f"read_spef -corner slow {results}/5_4_eco_in_slow.spef")
tcl(f"read_spef -corner fast {results}/5_4_eco_in_fast.spef")
skipped = tcl(f"study_paths {path_count} {out}/paths_spef.tsv")
paths = []
with open(f"{out}/paths_spef.tsv") as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        paths.append({"slack": float(fields[0]), "from": fields[1], "to": fields[2], "nets": fields[3:]})
paths.sort(key=lambda path: path["slack"])
paths = paths[:path_count]
spef_worst = worst_figures()

# clock tree nets by tracing from the clock ports through buffers, inverters and clock gates
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()
nets_by_name = {net.getName().replace("\\", ""): net for net in block.getNets()}
insts_by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
clock_parent = {}
frontier = []
for port in ("core_clk", "fabric_clk"):
    net = block.findBTerm(port).getNet()
    clock_parent[net.getName().replace("\\", "")] = None
    frontier.append(net)
while frontier:
    net = frontier.pop()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if not ((pin == "A" and ("_buf_" in master or "_inv_" in master)) or (pin == "CLK" and "slgcp" in master)):
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                name = output.getNet().getName().replace("\\", "")
                if name not in clock_parent:
                    clock_parent[name] = net.getName().replace("\\", "")
                    frontier.append(output.getNet())


def clock_chain(inst_name):
    """clock nets from a register's clock pin up to the port"""
    inst = insts_by_name.get(inst_name.replace("\\", ""))
    chain = []
    if inst is None:
        return chain
    for iterm in inst.getITerms():
        net = iterm.getNet()
        name = net.getName().replace("\\", "") if net else None
        if name in clock_parent and iterm.isInputSignal():
            while name is not None and name not in chain:
                chain.append(name)
                name = clock_parent[name]
    return chain


data_nets = set()
clock_nets = set()
for path in paths:
    data_nets.update(name.replace("\\", "") for name in path["nets"])
    if path["from"].startswith("cell:"):
        clock_nets.update(clock_chain(path["from"][5:]))
    clock_nets.update(clock_chain(path["to"].rsplit("/", 1)[0]))
data_nets -= clock_nets
data_nets = {name for name in data_nets if name in nets_by_name}
wanted = data_nets | clock_nets

# routed length by layer and half-perimeter of every studied net
nets = {}
for name in wanted:
    net = nets_by_name[name]
    lengths = defaultdict(float)
    via_counts = defaultdict(int)
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        wire_path = odb.dbWirePath()
        while walker.getNextPath(wire_path):
            shape = odb.dbWirePathShape()
            while walker.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    via_counts[via.getName().split("_")[0]] += 1
                    continue
                dx = box.xMax() - box.xMin()
                dy = box.yMax() - box.yMin()
                lengths[box.getTechLayer().getName()] += (max(dx, dy) - min(dx, dy)) / dbu
    xs, ys = [], []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        xs.append(x)
        ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    routed = sum(lengths.values())
    dominant = max(lengths, key=lengths.get) if lengths else "none"
    nets[name] = {
        "kind": "clock" if name in clock_nets else "data",
        "pins": len(xs),
        "hpwl": ((max(xs) - min(xs)) + (max(ys) - min(ys))) / dbu if xs else 0.0,
        "routed": routed,
        "layers": dict(lengths),
        "vias": dict(via_counts),
        "dominant": dominant,
        "share": lengths[dominant] / routed if routed else 0.0,
        "box": ((min(xs), min(ys), max(xs), max(ys)) if xs else None),
    }

for name, (cap, res) in spef_nets(f"{results}/5_4_eco_in_slow.spef", wanted).items():
    nets[name]["spef"] = (cap, res)
for name, (cap, res) in spef_nets(f"{results}/5_4_eco_in_fast.spef", wanted).items():
    nets[name]["spef_fast"] = (cap, res)
missing = [name for name in nets if "spef" not in nets[name]]
for name in missing:
    del nets[name]

say(f"design {results}/5_3_fillcell.odb, func mode, slow corner")
say(f"worst {len(paths)} setup paths under {results}/5_4_eco_in_slow.spef, "
    f"slack {paths[0]['slack']:.3f} to {paths[-1]['slack']:.3f} ns ({skipped} paths unreadable)")
say(f"nets: {sum(1 for net in nets.values() if net['kind'] == 'data')} data, "
    f"{sum(1 for net in nets.values() if net['kind'] == 'clock')} clock, {len(missing)} without extracted wires")
fast_ratio = [net["spef_fast"][0] / net["spef"][0] for net in nets.values() if "spef_fast" in net and net["spef"][0] > 0]
say(f"fast/slow extracted capacitance: median {statistics.median(fast_ratio):.4f}")


# path timing under the present parasitics
shown = paths[:shown_paths]
pairs = " ".join("{" + path["from"] + "} {" + path["to"] + "}" for path in shown)


def path_timing():
    rows = tcl(f"path_figures {{{pairs}}}").split("\n")
    return [tuple(float(value) for value in row.split()) for row in rows]


timing = {"extracted": (path_timing(), spef_worst)}

# estimates with the platform's values
platform_rc()
estimates = {}
file = estimate("placement", "place_platform")
estimates["place_platform"] = spef_nets(file, wanted)
timing["place_platform"] = (path_timing(), worst_figures())
file = estimate("global_routing", "grt_platform")
estimates["grt_platform"] = spef_nets(file, wanted)
timing["grt_platform"] = (path_timing(), worst_figures())

# share of every layer and of the vias in the global routing estimate, by doubling one value at a time
shares = {}
for layer in layers:
    platform_rc()
    resistance, capacitance = platform_values[layer]
    tcl(f"set_layer_rc -layer {layer} -resistance {2 * resistance} -capacitance {2 * capacitance}")
    file = estimate("global_routing", f"grt_double_{layer}")
    doubled = spef_nets(file, wanted)
    shares[layer] = {name: (doubled[name][0] - estimates["grt_platform"][name][0],
                            doubled[name][1] - estimates["grt_platform"][name][1]) for name in doubled
                     if name in estimates["grt_platform"]}
    os.remove(file)
platform_rc()
for via in vias:
    tcl(f"set_layer_rc -via {via} -resistance {2 * platform_values[via][0]}")
file = estimate("global_routing", "grt_double_vias")
doubled = spef_nets(file, wanted)
shares["vias"] = {name: (0.0, doubled[name][1] - estimates["grt_platform"][name][1]) for name in doubled
                  if name in estimates["grt_platform"]}
os.remove(file)
platform_rc()


# statistics
def ratio_figures(names, tag, index):
    pairs = [(nets[name]["spef"][index], estimates[tag][name][index]) for name in names
             if name in estimates[tag] and estimates[tag][name][index] > 0]
    if not pairs:
        return None
    ratios = sorted(extracted / estimated for extracted, estimated in pairs)
    count = len(ratios)
    return {
        "count": count,
        "sum": sum(extracted for extracted, _ in pairs) / sum(estimated for _, estimated in pairs),
        "median": statistics.median(ratios),
        "mean": statistics.fmean(ratios),
        "p10": ratios[int(0.1 * (count - 1))],
        "p90": ratios[int(0.9 * (count - 1))],
        "cv": statistics.pstdev(ratios) / statistics.fmean(ratios),
    }


def groups():
    yield "data, all", [name for name in nets if nets[name]["kind"] == "data"]
    for layer in layers:
        yield f"data, mostly {layer}", [name for name in nets if nets[name]["kind"] == "data" and
                                        nets[name]["dominant"] == layer and nets[name]["share"] >= 0.5]
    yield "data, no layer over half", [name for name in nets if nets[name]["kind"] == "data" and
                                       nets[name]["share"] < 0.5]
    yield "data, over 200 um routed", [name for name in nets if nets[name]["kind"] == "data" and
                                       nets[name]["routed"] > 200]
    yield "clock, all", [name for name in nets if nets[name]["kind"] == "clock"]


def ratio_table(tags):
    say(f"{'group':28s} {'tag':16s} {'n':>5s}  {'C sum':>6s} {'C med':>6s} {'C p10':>6s} {'C p90':>6s}"
        f"  {'R sum':>6s} {'R med':>6s} {'R p10':>6s} {'R p90':>6s}")
    for label, names in groups():
        for tag in tags:
            cap = ratio_figures(names, tag, 0)
            res = ratio_figures(names, tag, 1)
            if cap is None or res is None:
                continue
            say(f"{label:28s} {tag:16s} {cap['count']:5d}  {cap['sum']:6.3f} {cap['median']:6.3f} {cap['p10']:6.3f} "
                f"{cap['p90']:6.3f}  {res['sum']:6.3f} {res['median']:6.3f} {res['p10']:6.3f} {res['p90']:6.3f}")


say()
say("extracted over estimated, per net (sum: ratio of the totals; med, p10, p90: of the per-net ratios)")
ratio_table(["place_platform", "grt_platform"])

# routed detours: the Steiner length of the placement estimate against the routed length
for name, net in nets.items():
    per_um = platform_values["clock" if net["kind"] == "clock" else "signal"][1]
    net["steiner"] = estimates["place_platform"].get(name, (0.0, 0.0))[0] / per_um
    net["detour"] = net["routed"] / net["steiner"] if net["steiner"] > 0 else 1.0

# least squares without intercept
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[index][:] + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-30:
            return None
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * rows[column][index] for index, value in enumerate(rows[row])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def least_squares(columns, target):
    normal = [[sum(a * b for a, b in zip(first, second)) for second in columns] for first in columns]
    right = [sum(a * t for a, t in zip(column, target)) for column in columns]
    values = solve(normal, right)
    fitted = [sum(value * column[row] for value, column in zip(values, columns)) for row in range(len(target))]
    mean = statistics.fmean(target)
    explained = 1 - sum((t - f) ** 2 for t, f in zip(target, fitted)) / sum((t - mean) ** 2 for t in target)
    return values, explained


# extracted values per routed um and per via, from every studied net
say()
say("extracted per routed um and per via (least squares on the routed wires of every studied net)")
names = [name for name in nets if nets[name]["routed"] > 0]
wire_layers = [layer for layer in layers if sum(nets[name]["layers"].get(layer, 0.0) for name in names) > 100]
via_layers = sorted({via for name in names for via in nets[name]["vias"]})
lengths = [[nets[name]["layers"].get(layer, 0.0) for name in names] for layer in wire_layers]
counts = [[nets[name]["vias"].get(via, 0) for name in names] for via in via_layers]
for layer in layers:
    total = sum(nets[name]["layers"].get(layer, 0.0) for name in names)
    guide = sum(shares[layer][name][1] for name in shares[layer]) / (platform_values[layer][0] * 1e3)
    say(f"  {layer}: routed {total:9.0f} um, global route {guide:9.0f} um")
cap_per_um, cap_explained = least_squares(lengths, [nets[name]["spef"][0] for name in names])
res_values, res_explained = least_squares(lengths + counts, [nets[name]["spef"][1] for name in names])
per_um = {layer: (res_values[index] / 1e3, cap_per_um[index]) for index, layer in enumerate(wire_layers)}
per_via = {via: res_values[len(wire_layers) + index] / 1e3 for index, via in enumerate(via_layers)}
for layer in wire_layers:
    say(f"  {layer}: R {per_um[layer][0]:.4e} kohm/um (platform {platform_values[layer][0]:.4e}), "
        f"C {per_um[layer][1]:.4e} pF/um (platform {platform_values[layer][1]:.4e})")
for via in via_layers:
    say(f"  {via}: R {per_via[via]:.4e} kohm (platform {platform_values.get(via, (float('nan'),))[0]:.4e})")
say(f"  explained variance: C {cap_explained:.3f}, R {res_explained:.3f}")

# global routing fit: the per-um values on each layer, times the layer's routed over global-route length, then one
# scale each for R and C so that the totals match
say()
say("global routing fit (set_layer_rc): routed per-um values, times routed over global-route length, matched totals")
names = [name for name in nets if all(name in shares[layer] for layer in layers)]
routed_length = {layer: sum(nets[name]["layers"].get(layer, 0.0) for name in names) for layer in layers}
guide_length = {layer: sum(shares[layer][name][1] for name in names) / (platform_values[layer][0] * 1e3)
                for layer in layers}
routed_vias = sum(sum(nets[name]["vias"].values()) for name in names)
guide_vias = sum(shares["vias"][name][1] for name in names) / (platform_values["Via1"][0] * 1e3)
layer_scale = {layer: routed_length[layer] / guide_length[layer] for layer in wire_layers}
via_value = statistics.fmean(per_via.values()) * routed_vias / guide_vias
predicted_cap = sum(per_um[layer][1] * layer_scale[layer] / platform_values[layer][1] * shares[layer][name][0]
                    for layer in wire_layers for name in names)
predicted_res = sum(per_um[layer][0] * layer_scale[layer] / platform_values[layer][0] * shares[layer][name][1]
                    for layer in wire_layers for name in names)
predicted_res += via_value / platform_values["Via1"][0] * sum(shares["vias"][name][1] for name in names)
cap_scale = sum(nets[name]["spef"][0] for name in names) / predicted_cap
res_scale = sum(nets[name]["spef"][1] for name in names) / predicted_res
say(f"  vias: routed {routed_vias}, global route {guide_vias:.0f}")
say(f"  common scale to match the totals: C x{cap_scale:.3f}, R x{res_scale:.3f}")
layer_values = {}
for layer in layers:
    resistance, capacitance = platform_values[layer]
    if layer in per_um:
        resistance = per_um[layer][0] * layer_scale[layer] * res_scale
        capacitance = per_um[layer][1] * layer_scale[layer] * cap_scale
    layer_values[layer] = (resistance, capacitance)
    say(f"  {layer}: R x{resistance / platform_values[layer][0]:.3f} -> {resistance:.4e}, "
        f"C x{capacitance / platform_values[layer][1]:.3f} -> {capacitance:.4e}")
say(f"  Via1 to Via4: R x{via_value * res_scale / platform_values['Via1'][0]:.3f} -> {via_value * res_scale:.4e}")

# placement fit: one scale for each kind of net, matching the totals
say()
detoured = [name for name in nets if nets[name]["detour"] > 1.5]
say(f"{len(detoured)} nets routed over 1.5x their Steiner length carry "
    f"{sum(nets[name]['spef'][0] for name in detoured) / sum(net['spef'][0] for net in nets.values()):.1%} "
    f"of the extracted capacitance")
say("placement fit (set_wire_rc), ratio of the totals, with and without the nets routed over 1.5x their Steiner length")
fit = {}
for kind in ("signal", "clock"):
    names = [name for name in nets if nets[name]["kind"] == ("clock" if kind == "clock" else "data")]
    direct = [name for name in names if nets[name]["detour"] <= 1.5]
    resistance, capacitance = platform_values[kind]
    for label, subset in (("all", names), ("direct", direct)):
        cap = ratio_figures(subset, "place_platform", 0)
        # the estimate puts one via on every pin, so the wire's own share is fitted apart from it
        pins = sum(nets[name]["pins"] for name in subset)
        length = sum(estimates["place_platform"][name][1] for name in subset) - platform_values["Via1"][0] * 1e3 * pins
        length /= resistance * 1e3
        new_resistance = (sum(nets[name]["spef"][1] for name in subset) - via_value * res_scale * 1e3 * pins) / length / 1e3
        fit[kind, label] = (new_resistance, capacitance * cap["sum"])
        say(f"  {kind} {label:6s} {len(subset):4d} nets: R x{new_resistance / resistance:.3f} -> {new_resistance:.4e} "
            f"with {via_value * res_scale * 1e3:.1f} ohm a pin, C x{cap['sum']:.3f} -> {capacitance * cap['sum']:.4e}")



def write_values(file, signal):
    with open(file, "w") as stream:
        for layer in layers:
            resistance, capacitance = layer_values[layer]
            stream.write(f"set_layer_rc -layer {layer} -resistance {resistance:.4e} -capacitance {capacitance:.4e}\n")
        stream.write(f"set_wire_rc -signal -resistance {signal[0]:.4e} -capacitance {signal[1]:.4e}\n")
        clock = fit["clock", "direct"]
        stream.write(f"set_wire_rc -clock -resistance {clock[0]:.4e} -capacitance {clock[1]:.4e}\n")
        for via in vias:
            stream.write(f"set_layer_rc -via {via} -resistance {via_value * res_scale:.4e}\n")


write_values(f"{out}/wire_rc_fit.tcl", fit["signal", "direct"])
write_values(f"{out}/wire_rc_all.tcl", fit["signal", "all"])

# long detours: routed far beyond the placement estimate's Steiner length
say()
say("nets routed at least twice their Steiner estimate and over 300 um, with the macros inside their pin box")
macros = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
detours = []
for name, net in nets.items():
    if net["routed"] > 300 and net["detour"] > 2:
        crossed = []
        if net["box"]:
            xlo, ylo, xhi, yhi = net["box"]
            for macro, box in macros:
                if box.xMin() < xhi and box.xMax() > xlo and box.yMin() < yhi and box.yMax() > ylo:
                    crossed.append(macro)
        detours.append((net["detour"], name, net, crossed))
detours.sort(reverse=True)
say(f"  {len(detours)} nets of {len(nets)}")
for ratio, name, net, crossed in detours[:12]:
    say(f"  {name:40s} {net['kind']:5s} pins {net['pins']:3d} hpwl {net['hpwl']:6.0f} steiner {net['steiner']:6.0f} "
        f"routed {net['routed']:6.0f} um x{ratio:4.1f}  C {nets[name]['spef'][0] * 1e3:6.1f} fF "
        f"(est {estimates['place_platform'][name][0] * 1e3:5.1f})  {' '.join(crossed) if crossed else 'no macro'}")


# the proposal, and another set of values to compare if named
for tag, file in (("proposal", proposal), ("alternative", os.environ.get("ALTERNATIVE", f"{out}/wire_rc_all.tcl"))):
    if not os.path.exists(file):
        continue
    platform_rc()
    tcl(f"source {file}")
    spef = estimate("placement", f"place_{tag}")
    estimates[f"place_{tag}"] = spef_nets(spef, wanted)
    timing[f"place_{tag}"] = (path_timing(), worst_figures())
    spef = estimate("global_routing", f"grt_{tag}")
    estimates[f"grt_{tag}"] = spef_nets(spef, wanted)
    timing[f"grt_{tag}"] = (path_timing(), worst_figures())
    say()
    say(f"with {file}")
    ratio_table([f"place_{tag}", f"grt_{tag}"])

# worst paths under every set of parasitics
say()
say(f"worst {len(shown)} paths: slack (ns) under each set of parasitics, extracted first")
tags = list(timing)
say(f"{'path':52s} " + " ".join(f"{tag:>14s}" for tag in tags))
for index, path in enumerate(shown):
    row = " ".join(f"{timing[tag][0][index][0]:14.3f}" for tag in tags)
    say(f"{path['to'][-52:]:52s} {row}")
say()
say(f"{'figure':52s} " + " ".join(f"{tag:>14s}" for tag in tags))
extracted = timing["extracted"][0]
for label, column in (("slack", 0), ("data arrival", 1), ("capture clock delay", 2)):
    for kind in ("mean error", "mean |error|", "max |error|"):
        values = []
        for tag in tags:
            errors = [timing[tag][0][i][column] - extracted[i][column] for i in range(len(shown))]
            if kind == "mean error":
                values.append(statistics.fmean(errors))
            elif kind == "mean |error|":
                values.append(statistics.fmean(abs(error) for error in errors))
            else:
                values.append(max(abs(error) for error in errors))
        say(f"{label + ', ' + kind + ' vs extracted':52s} " + " ".join(f"{value:14.3f}" for value in values))
say(f"{'design WNS':52s} " + " ".join(f"{timing[tag][1][0]:14.3f}" for tag in tags))
say(f"{'design TNS':52s} " + " ".join(f"{timing[tag][1][1]:14.2f}" for tag in tags))

# per-net table for further study
with open(f"{out}/wire_rc_nets.tsv", "w") as stream:
    columns = [tag for tag in estimates]
    stream.write("\t".join(["net", "kind", "pins", "hpwl", "routed", "dominant", "share", "c_spef", "r_spef"] +
                           [f"c_{tag}\tr_{tag}" for tag in columns]) + "\n")
    for name, net in sorted(nets.items()):
        fields = [name, net["kind"], str(net["pins"]), f"{net['hpwl']:.1f}", f"{net['routed']:.1f}",
                  net["dominant"], f"{net['share']:.2f}", f"{net['spef'][0]:.6g}", f"{net['spef'][1]:.6g}"]
        for tag in columns:
            cap, res = estimates[tag].get(name, (float("nan"), float("nan")))
            fields += [f"{cap:.6g}", f"{res:.6g}"]
        stream.write("\t".join(fields) + "\n")
summary.close()
