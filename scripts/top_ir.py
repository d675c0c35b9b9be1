#!/usr/bin/env python3
"""Static IR drop of the top's grid with each partition's current spread along its supply pins.

usage: scripts/top_ir.py TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR PARTITION_LEF CONFIG OUT_DIR [PIECE_UM]

The solver takes a macro's current in at the middle of each of its supply pin shapes. A partition's pins are M5
straps the height of the partition, and it draws its current along their whole length, so this check cuts each
strap of the abstract into pieces of PIECE_UM (5.4 um, the top's M6 strap pitch, unless given) and solves the top
again with the same layout, instance powers and bumps as the sign-off run. PIECE_UM = 0 keeps the abstract whole.

Inputs: the top's sign-off output (layout/final.def, power/instances.tsv), the partition's sign-off output
(report.json, its power_mw), the partition's LEF, and the top's sign-off configuration, whose [power] sources are
the bumps and whose limits file gives ir_drop_pct. Sheet resistances are the kit's per-um wire resistances
(setRC.tcl) times each layer's minimum width in the technology LEF; M8 and M9, which the kit leaves out, take M7's.
Any input, figure or report line that is missing fails the check.
"""
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib

NETS = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"top_ir: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def sheet_resistances(platform):
    """Ohms a square for M1 to M9 and ohms a cut for V1 to V8."""
    tech = read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    widths = {}
    for layer, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", tech, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if width:
            widths[layer] = float(width.group(1))
    setrc = read(os.path.join(platform, "setRC.tcl"))
    ohms = {}
    for layer, value in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", setrc):
        ohms[layer] = float(value) * 1000.0 * widths[layer]
    for via, value in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", setrc):
        ohms[via] = float(value) * 1000.0
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in ohms:
            fail(f"no resistance for {layer} in the kit's setRC.tcl")
    for via in ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"):
        if via not in ohms:
            fail(f"no resistance for {via} in the kit's setRC.tcl")
    ohms["M8"] = ohms["M7"]
    ohms["M9"] = ohms["M7"]
    return ohms


def split_lef(source, target, piece):
    """The abstract with each supply RECT cut into pieces of about `piece` um along its long side."""
    lines = read(source).splitlines()
    out = []
    pin = None
    cut = 0
    for line in lines:
        start = re.match(r"\s*PIN (\S+)", line)
        if start:
            pin = start.group(1)
        if pin and re.match(rf"\s*END {re.escape(pin)}\s*$", line):
            pin = None
        rect = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if pin in NETS and rect and piece > 0:
            indent = rect.group(1)
            x0, y0, x1, y1 = map(float, rect.groups()[1:])
            vertical = (y1 - y0) >= (x1 - x0)
            length = (y1 - y0) if vertical else (x1 - x0)
            count = max(1, round(length / piece))
            for i in range(count):
                a = i / count
                b = (i + 1) / count
                if vertical:
                    out.append(f"{indent}RECT {x0:.3f} {y0 + (y1 - y0) * a:.3f} {x1:.3f} {y0 + (y1 - y0) * b:.3f} ;")
                else:
                    out.append(f"{indent}RECT {x0 + (x1 - x0) * a:.3f} {y0:.3f} {x0 + (x1 - x0) * b:.3f} {y1:.3f} ;")
            cut += count
            continue
        out.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return cut


def driver(net, args, ohms, partition_master, partition_watts, sources):
    platform = args["platform"]
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", "fakeregfile_64x64.lef"), args["lef"]]
    boxes = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources)
    voltage = 0.0 if NETS[net] == "GROUND" else args["volts"]
    return f"""
foreach lef {{{' '.join(lefs)}}} {{ read_lef $lef }}
read_def {args['def']}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {{layer ohms}} {{{' '.join(f'{k} {v:.6g}' for k, v in sorted(ohms.items()))}}} {{
    [$tech findLayer $layer] setResistance $ohms
}}
set_pdnsim_net_voltage -net VDD -voltage {args['volts']}
set_pdnsim_net_voltage -net VSS -voltage 0
set watts [dict create]
set f [open {args['tsv']}]
gets $f
while {{[gets $f line] >= 0}} {{
    set fields [split $line \\t]
    dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}}
close $f
set given 0
set partitions 0
set total 0.0
foreach inst [$block getInsts] {{
    set name [string map {{\\\\ {{}}}} [$inst getName]]
    if {{![dict exists $watts $name]}} {{ continue }}
    lassign [dict get $watts $name] cell w
    if {{$cell eq "{partition_master}"}} {{
        set w {partition_watts}
        incr partitions
    }}
    psm::set_inst_power $inst [sta::cmd_scene] $w
    set total [expr {{$total + $w}}]
    incr given
}}
puts "top_ir: powers $given partitions $partitions total_w $total rows [dict size $watts]"
set net [$block findNet {net}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{
    foreach pin [$port getBPins] {{
        foreach box [$pin getBoxes] {{
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }}
        odb::dbBPin_destroy $pin
    }}
}}
set port [lindex [$net getBTerms] 0]
if {{$port eq ""}} {{ set port [odb::dbBTerm_create $net top_ir_bumps] }}
set pin [odb::dbBPin_create $port]
foreach source {{{boxes}}} {{
    lassign $source layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {{round(($x - 0.8) * 1000)}}] [expr {{round(($y - 0.8) * 1000)}}] \\
        [expr {{round(($x + 0.8) * 1000)}}] [expr {{round(($y + 0.8) * 1000)}}]
}}
$pin setPlacementStatus FIRM
analyze_power_grid -net {net} -voltage_file {args['out']}/{net}.voltage.csv
puts "top_ir: done"
"""


def solve(net, script, out):
    path = os.path.join(out, f"{net}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(out, f"{net}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", path], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return net, None, f"openroad did not finish: {error}"
    return net, result.returncode, read(log)


def main():
    if len(sys.argv) not in (6, 7):
        fail("usage: top_ir.py TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR PARTITION_LEF CONFIG OUT_DIR [PIECE_UM]")
    top, partition, lef, config, out = sys.argv[1:6]
    piece = float(sys.argv[6]) if len(sys.argv) == 7 else 5.4
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    os.makedirs(out, exist_ok=True)
    for stale in ("VDD.log", "VSS.log", "VDD.voltage.csv", "VSS.voltage.csv"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    settings = tomllib.loads(read(config))
    limits_path = os.path.join(os.path.dirname(config), os.path.basename(config).replace(".toml", ".limits.toml"))
    limits = tomllib.loads(read(limits_path))
    limit = None
    for table in [limits] + [value for value in limits.values() if isinstance(value, dict)]:
        if "ir_drop_pct" in table:
            limit = float(table["ir_drop_pct"])
    if limit is None:
        fail(f"no ir_drop_pct in {limits_path}")
    power = settings.get("power", {})
    sources = power.get("sources", {})
    macro = re.search(r"^MACRO (\S+)", read(lef), re.M)
    if not macro:
        fail(f"no MACRO in {lef}")
    master = macro.group(1)
    report = json.loads(read(os.path.join(partition, "report.json")))
    partition_mw = report.get("figures", {}).get("power_mw")
    if not partition_mw:
        fail(f"no power_mw in {partition}/report.json")

    args = {
        "platform": os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"),
        "def": os.path.join(top, "layout", "final.def"),
        "tsv": os.path.join(top, "power", "instances.tsv"),
        "out": os.path.abspath(out),
        "volts": 0.7,
    }
    for path in (args["def"], args["tsv"], lef):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    args["lef"] = os.path.join(args["out"], f"{master}_supply_pieces.lef")
    pieces = split_lef(lef, args["lef"], piece)
    if piece > 0 and pieces == 0:
        fail(f"no supply RECT found in {lef}")
    ohms = sheet_resistances(args["platform"])

    rows = read(args["tsv"]).splitlines()[1:]
    expected_w = sum(float(row.split("\t")[5]) for row in rows if row.split("\t")[1] != master)
    expected_partitions = sum(1 for row in rows if row.split("\t")[1] == master)
    expected_w += expected_partitions * partition_mw / 1000.0

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for net in NETS:
            points = sources.get(net)
            if not points:
                fail(f"no [power] sources.{net} in {config}")
            jobs[net] = pool.submit(solve, net, driver(net, args, ohms, master, partition_mw / 1000.0, points),
                                    args["out"])
    status = 0
    print(f"top_ir: {master} supply pins cut into {pieces} pieces of about {piece} um, "
          f"{partition_mw:.2f} mW a partition, limit {limit}%")
    for net, job in jobs.items():
        net, code, log = job.result()
        if code is None or code != 0 or "top_ir: done" not in log:
            print(f"top_ir: FAIL {net}: the solver did not finish (see {out}/{net}.log)")
            status = 1
            continue
        given = re.search(r"top_ir: powers (\d+) partitions (\d+) total_w (\S+) rows (\d+)", log)
        drop = re.search(r"Percentage drop\s*:\s*(\S+) %", log)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", log)
        solved_w = re.search(r"Total power\s*:\s*(\S+) W", log)
        if not (given and drop and worst and solved_w):
            print(f"top_ir: FAIL {net}: the solver's report is incomplete (see {out}/{net}.log)")
            status = 1
            continue
        if int(given.group(1)) != int(given.group(4)) or int(given.group(2)) != expected_partitions:
            print(f"top_ir: FAIL {net}: {given.group(1)} of {given.group(4)} instances and {given.group(2)} "
                  f"of {expected_partitions} partitions found in the layout")
            status = 1
            continue
        if abs(float(solved_w.group(1)) - expected_w) > 0.01 * expected_w:
            print(f"top_ir: FAIL {net}: the solver took {solved_w.group(1)} W, against {expected_w:.4g} W given")
            status = 1
            continue
        pct = float(drop.group(1))
        verdict = "ok  " if pct <= limit else "FAIL"
        print(f"top_ir: {verdict} {net} {pct:.2f}% ({float(worst.group(1)) * 1000:.1f} mV) at "
              f"{float(solved_w.group(1)) * 1000:.1f} mW, limit {limit}%")
        if pct > limit:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
