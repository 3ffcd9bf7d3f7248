# Read-back of the hand-off views

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "kakamega_ifp"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
IO_CORNERS = {"slow": "slow_1p08V_3p0V_125C", "typ": "typ_1p2V_3p3V_25C", "fast": "fast_1p32V_3p6V_m40C"}
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist")
MODES = ("func", "shift", "mbist")

# Capacitance scale of each corner's SPEF
C_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Clock periods of each mode, in ns
PERIODS = {
    "func": {"clk": 8.474, "in_clk": 40.0, "out_clk": 16.948},
    "mbist": {"clk": 8.474, "in_clk": 40.0, "out_clk": 16.948},
    "shift": {"clk": 50.0, "out_clk": 100.0},
}

# Port groups timed on the Liberty model in each mode
PORT_CHECKS = {
    "func": [("input link", "-from", "in_data* in_tag* in_valid"),
             ("output link", "-to", "out_data* out_valid out_last")],
    "shift": [("scan in", "-from", "scan_in*"),
              ("scan out", "-to", "scan_out*")],
}
PORT_CHECKS["mbist"] = PORT_CHECKS["func"]

# The output registers sit inside the model, whose clk pin stands for them, so the output link's hold
# multicycle of func.sdc is given from that pin. Every arc to the output link starts there.
MODEL_EXCEPTIONS = {
    "func": "set_multicycle_path -hold 1 -start -from [get_pins u_chip/clk] -to [get_ports {out_data[*] out_valid out_last}]",
}
MODEL_EXCEPTIONS["mbist"] = MODEL_EXCEPTIONS["func"]


class ReadBack:
    def __init__(self, views, out, threads):
        self.views = views
        self.out = out
        self.threads = threads
        self.rows = []
        self.supplies = set()

    def record(self, view, read, note):
        self.rows.append((view, read, note))
        print(f"read_views: {view}: {'read' if read else 'NOT READ'}, {note}", flush=True)

    def path(self, name):
        return self.views / name

    def run_tool(self, tool, name, script):
        """Run one tool session on a script and return its exit status and log."""
        tcl = self.out / f"{name}.tcl"
        log = self.out / f"{name}.log"
        tcl.write_text(script)
        if tool == "openroad":
            command = ["openroad", "-no_splash", "-no_init", "-threads", str(self.threads), "-exit", str(tcl)]
        else:
            command = ["sta", "-no_splash", "-no_init", "-threads", str(self.threads), "-exit", str(tcl)]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=1800)
            text = result.stdout
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            text = f"read_views: ERROR {error}\n"
            status = 1
        log.write_text(text)
        return status, text


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def lines_with(text, pattern):
    return [line for line in text.splitlines() if re.search(pattern, line)]


def first_error(text):
    errors = lines_with(text, r"\[ERROR|^Error|read_views: ERROR")
    return errors[0].replace("read_views: ERROR ", "").strip() if errors else "no error line"


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    flow = os.environ.get("FLOW_HOME")
    if not pdk or not flow:
        sys.exit("read_views: FAIL, PDK_ROOT and FLOW_HOME must be set")
    platform = Path(flow) / "platforms/ihp-sg13g2"
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", platform / "lef/sg13g2_io.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{sram}.lef" for sram in SRAMS]
    libs = {}
    for corner in CORNERS:
        libs[corner] = [platform / f"lib/sg13g2_stdcell_{CORNERS[corner]}.lib",
                        platform / f"lib/sg13g2_io_{IO_CORNERS[corner]}.lib"]
        libs[corner] += [kit / f"sg13g2_sram/lib/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in SRAMS]
    driver_libs = {corner: kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{CORNERS[corner]}.lib" for corner in CORNERS}
    missing = [str(path) for path in lefs + sum(libs.values(), []) + list(driver_libs.values()) if not path.is_file()]
    if missing:
        sys.exit(f"read_views: FAIL, kit files missing: {', '.join(missing)}")
    return lefs, libs, driver_libs


def netlist_ports(netlist):
    """Ports of the top module as (name, direction, width), from its declarations."""
    ports = []
    in_top = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {TOP} "):
                in_top = True
            elif in_top:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
                if match:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                    ports.append((match.group(4), match.group(1), width))
                elif re.match(r"\s*(wire|sg13g2_|RM_|endmodule)", line):
                    break
    return ports


def port_bits(ports):
    bits = set()
    for name, _, width in ports:
        bits.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
    return bits


def design_session(lefs, libs, views, extra):
    return f"""
foreach lef [list {tcl_list(lefs)}] {{ read_lef $lef }}
foreach lib [list {tcl_list(libs)}] {{ read_liberty $lib }}
if {{[catch {{read_verilog {views / (TOP + '.v')}; link_design {TOP}}} message]}} {{
  puts "read_views: ERROR netlist: $message"
  exit 1
}}
set block [ord::get_db_block]
puts "read_views: netlist [llength [$block getInsts]] instances [llength [$block getNets]] nets [llength [$block getBTerms]] ports"
{extra}
"""


def check_gds(check):
    gds = check.path(f"{TOP}.gds")
    lef = check.path(f"{TOP}.lef")
    if not gds.is_file():
        check.record("GDS", False, "missing")
        return
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(str(gds))
    except Exception as error:  # klayout raises RuntimeError and others on a bad stream
        check.record("GDS", False, f"unreadable: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        check.record("GDS", False, f"top cells {tops}, expected {TOP} alone")
        return
    box = layout.top_cell().dbbox()
    note = f"top {TOP}, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um"
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()) if lef.is_file() else None
    if size and (abs(box.width() - float(size.group(1))) > 1.0 or abs(box.height() - float(size.group(2))) > 1.0):
        check.record("GDS", False, f"{note}, against the abstract's {size.group(1)} x {size.group(2)} um")
        return
    check.record("GDS", True, note)


def check_layout(check, lefs, libs):
    lef = check.path(f"{TOP}.lef")
    netlist = check.path(f"{TOP}.v")
    if not netlist.is_file():
        check.record("netlist", False, "missing")
        check.record("LEF", False, "missing" if not lef.is_file() else "no netlist to hold its pins to")
        return
    extra = f"""
foreach bterm [$block getBTerms] {{
  puts "read_views: netlist port [$bterm getName] [$bterm getIoType]"
}}
set unlinked 0
foreach inst [$block getInsts] {{
  if {{[$inst getMaster] == "NULL"}} {{ incr unlinked }}
}}
puts "read_views: netlist unlinked $unlinked"
"""
    if lef.is_file():
        extra += f"""
if {{[catch {{read_lef {lef}}} message]}} {{
  puts "read_views: ERROR abstract: $message"
  exit 1
}}
set master [[ord::get_db] findMaster {TOP}]
if {{$master == "NULL"}} {{
  puts "read_views: ERROR abstract: no macro {TOP}"
  exit 1
}}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "read_views: abstract [$master getType] [expr {{[$master getWidth] / double($dbu)}}] x [expr {{[$master getHeight] / double($dbu)}}] um"
foreach mterm [$master getMTerms] {{
  puts "read_views: abstract pin [$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]]"
}}
"""
    status, text = check.run_tool("openroad", "layout", design_session(lefs, libs["typ"], check.views, extra))
    netlist_line = lines_with(text, r"^read_views: netlist \d+ instances")
    unlinked = lines_with(text, r"^read_views: netlist unlinked [1-9]")
    if not netlist_line or not lines_with(text, r"^read_views: netlist unlinked"):
        check.record("netlist", False, f"unreadable: {first_error(text)}")
        check.record("LEF", False, "missing" if not lef.is_file() else "no netlist to hold its pins to")
        return
    if unlinked:
        check.record("netlist", False, unlinked[0].replace("read_views: netlist unlinked", "instances without a master:"))
    else:
        check.record("netlist", True, netlist_line[0].split("netlist ", 1)[1] + ", linked with the kit's LEF and Liberty")
    if not lef.is_file():
        check.record("LEF", False, "missing")
        return
    if status != 0 or "ERROR abstract" in text:
        check.record("LEF", False, f"unreadable: {first_error(text)}")
        return

    # Hold the abstract's pins to the netlist's ports
    size = lines_with(text, r"^read_views: abstract \w+ [\d.]+ x")
    pins = {line.split()[3]: line.split()[4] for line in lines_with(text, r"^read_views: abstract pin ")}
    ports = {line.split()[3] for line in lines_with(text, r"^read_views: netlist port ")}
    signals = {name for name, kind in pins.items() if kind == "SIGNAL"}
    supplies = sorted(name for name, kind in pins.items() if kind in ("POWER", "GROUND"))
    check.supplies = set(supplies)
    if not size or signals != ports:
        problems = []
        if signals - ports:
            problems.append(f"pins not in the netlist: {sorted(signals - ports)[:5]}")
        if ports - signals:
            problems.append(f"ports without a pin: {sorted(ports - signals)[:5]}")
        if not size:
            problems.append("no size")
        check.record("LEF", False, "; ".join(problems))
        return
    check.record("LEF", True, f"{' '.join(size[0].split()[2:6])} um, {len(signals)} signal pins as the netlist's ports, "
                              f"supplies {', '.join(supplies)}")


def check_sdc(check, lefs, libs, mode):
    sdc = check.path(f"{TOP}_{mode}.sdc")
    view = f"SDC {mode}"
    if not sdc.is_file():
        check.record(view, False, "missing")
        return
    extra = f"""
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "read_views: ERROR sdc: $message"
  exit 1
}}
# Derive the generated clocks' periods from their masters
sta::update_generated_clks
foreach clock [all_clocks] {{
  puts "read_views: clock [get_name $clock] [get_property $clock period]"
}}
puts "read_views: sdc read"
"""
    status, text = check.run_tool("openroad", f"sdc_{mode}", design_session(lefs, libs["typ"], check.views, extra))
    warnings = [line for line in lines_with(text, r"\[WARNING") if "sdc" in line.lower() or "STA-" in line]
    if status != 0 or not lines_with(text, r"^read_views: sdc read"):
        check.record(view, False, f"unreadable: {first_error(text)}")
        return
    clocks = {line.split()[2]: float(line.split()[3]) for line in lines_with(text, r"^read_views: clock ")}
    wrong = {name: period for name, period in clocks.items()
             if name not in PERIODS[mode] or abs(period - PERIODS[mode][name]) > 0.001}
    absent = sorted(set(PERIODS[mode]) - set(clocks))
    if warnings or wrong or absent:
        check.record(view, False, f"{len(warnings)} warnings, clocks {clocks}, expected {PERIODS[mode]}")
        return
    text_clocks = ", ".join(f"{name} {period:g} ns" for name, period in sorted(clocks.items()))
    check.record(view, True, f"on the linked netlist without warning, clocks {text_clocks}")


def check_spef(check, lefs, libs, corner):
    spef = check.path(f"{TOP}_{corner}.spef")
    view = f"SPEF {corner}"
    if not spef.is_file():
        check.record(view, False, "missing")
        return
    scale = None
    with open(spef) as handle:
        for line in handle:
            match = re.match(r"\*C_UNIT\s+([\d.]+)\s+PF", line)
            if match:
                scale = float(match.group(1))
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    extra = f"""
if {{[catch {{read_spef {spef}}} message]}} {{
  puts "read_views: ERROR spef: $message"
  exit 1
}}
puts "read_views: spef read"
report_parasitic_annotation -report_unannotated
foreach net [$block getNets] {{
  set iterms [$net getITerms]
  if {{ [llength $iterms] == 1 && [llength [$net getBTerms]] == 0 }} {{
    set iterm [lindex $iterms 0]
    puts "read_views: no load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }}
}}
"""
    status, text = check.run_tool("openroad", f"spef_{corner}", design_session(lefs, libs[corner], check.views, extra))
    if status != 0 or not lines_with(text, r"^read_views: spef read"):
        check.record(view, False, f"unreadable: {first_error(text)}")
        return
    unmatched = lines_with(text, r"STA-16\d\d")
    if unmatched or scale is None or abs(scale - C_SCALE[corner]) > 1e-6:
        check.record(view, False, f"{len(unmatched)} names not in the netlist (first: "
                                  f"{unmatched[0].strip() if unmatched else 'none'}), capacitance unit {scale}")
        return

    # Sort the drivers without parasitics
    # Ports and pad pins have no wire between them, because each port lies on its pad, and the clock
    # tree's dummy loads (clkload) drive nothing. A driver whose net has no other pin has no wire
    # either: in release 1.2, the release hold buffer hold19225, whose load the ECO's chain stitching
    # took (design review E10). Any other driver without parasitics fails.
    no_load = {line.split()[3] for line in lines_with(text, r"^read_views: no load ")}
    classes = {"ports": 0, "pad pins": 0, "dummy loads": 0, "drivers of no load": 0}
    others = []
    partial = None
    section = None
    for line in text.splitlines():
        found = re.match(r"Found (\d+) (partially )?unannotated drivers", line)
        if found:
            section = "partial" if found.group(2) else "none"
            if section == "partial":
                partial = int(found.group(1))
            continue
        name = line.strip()
        if section is None or not name or name.startswith("read_views"):
            continue
        if section == "partial":
            others.append(f"{name} (partial)")
        elif "/" not in name:
            classes["ports"] += 1
        elif re.match(r"u_pad_\w+/pad$", name):
            classes["pad pins"] += 1
        elif re.match(r"clkload\d+/[XY]$", name):
            classes["dummy loads"] += 1
        elif name in no_load:
            classes["drivers of no load"] += 1
        else:
            others.append(name)
    if section is None or partial is None or others:
        check.record(view, False, f"drivers without parasitics: {others[:4] if others else 'no annotation report'}")
        return
    drivers = ", ".join(f"{count} {name}" for name, count in classes.items())
    check.record(view, True, f"capacitance unit {scale:g} pF, every name found in the netlist, "
                             f"drivers without parasitics only {drivers}")


def port_sdc(sdc):
    """Commands of a mode SDC that name only ports and clocks, and those left out."""
    kept, left = [], []
    command = ""
    for line in sdc.read_text().splitlines():
        if line.rstrip().endswith("\\"):
            command += line.rstrip()[:-1] + " "
            continue
        command += line
        stripped = command.strip()
        command = ""
        if not stripped or stripped.startswith("#") or stripped.startswith("current_design"):
            continue
        if re.search(r"get_(pins|cells|nets)\b", stripped):
            left.append(stripped)
        else:
            kept.append(stripped)
    return kept, left


def wrapper(ports):
    """A board-level top with one instance of the chip, port for port."""
    declarations = []
    for name, direction, width in ports:
        bus = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {bus}{name};")
    names = ", ".join(name for name, _, _ in ports)
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    return (f"module board ({names});\n" + "\n".join(declarations) +
            f"\n  {TOP} u_chip ({connections});\nendmodule\n")


def check_model(check, driver_libs, corner, ports):
    lib = check.path(f"{TOP}_{corner}.lib")
    view = f"Liberty {corner}"
    if not lib.is_file():
        check.record(view, False, "missing")
        return
    top = check.out / "board.v"
    top.write_text(wrapper(ports))

    notes = []
    pins = None
    for mode in MODES:
        sdc = check.path(f"{TOP}_{mode}.sdc")
        if not sdc.is_file():
            check.record(view, False, f"no {sdc.name} to time it with")
            return
        kept, left = port_sdc(sdc)
        constraints = check.out / f"ports_{mode}.sdc"
        constraints.write_text("\n".join(kept + [MODEL_EXCEPTIONS.get(mode, "")]) + "\n")
        reports = "\n".join(
            f'puts "read_views: check {delay} {name.replace(" ", "_")}"\n'
            f"report_checks -path_delay {delay} {direction} [get_ports {{{ports_pattern}}}] -format end -digits 3"
            for name, direction, ports_pattern in PORT_CHECKS[mode] for delay in ("max", "min"))
        script = f"""
read_liberty {driver_libs[corner]}
if {{[catch {{read_liberty {lib}}} message]}} {{
  puts "read_views: ERROR liberty: $message"
  exit 1
}}
if {{[get_lib_cells -quiet */{TOP}] == {{}}}} {{
  puts "read_views: ERROR liberty: no cell {TOP}"
  exit 1
}}
foreach pin [get_lib_pins */{TOP}/*] {{
  puts "read_views: model pin [get_name $pin]"
}}
read_verilog {top}
link_design board
if {{[catch {{source {constraints}}} message]}} {{
  puts "read_views: ERROR constraints: $message"
  exit 1
}}
puts "read_views: constraints read"
{reports}
puts "read_views: checks done"
"""
        status, log = check.run_tool("sta", f"liberty_{corner}_{mode}", script)
        if "read_views: ERROR liberty" in log or not lines_with(log, r"^read_views: model pin "):
            check.record(view, False, f"unreadable: {first_error(log)}")
            return

        # Hold the model's pins to the netlist's ports, leaving out the supplies, which are pins without arcs
        if pins is None:
            names = {line.split()[3] for line in lines_with(log, r"^read_views: model pin ")}
            pins = {name for name in names if not any(other.startswith(name + "[") for other in names)}
            pins -= check.supplies
            bits = port_bits(ports)
            if pins != bits:
                check.record(view, False, f"pins differ from the netlist's ports: model only {sorted(pins - bits)[:4]}, "
                                          f"netlist only {sorted(bits - pins)[:4]}")
                return
        if status != 0 or not lines_with(log, r"^read_views: checks done"):
            check.record(view, False, f"not timed in {mode}: {first_error(log)}")
            return

        # Take the worst slack of each port group
        worst = {}
        current = None
        for line in log.splitlines():
            marker = re.match(r"read_views: check (\w+) (\w+)", line)
            if marker:
                current = (marker.group(2).replace("_", " "), marker.group(1))
                worst[current] = None
                continue
            slack = re.search(r"\s[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$", line)
            if current and slack:
                value = float(slack.group(1))
                worst[current] = value if worst[current] is None else min(worst[current], value)
        failing = [f"{name} {delay} {'no path' if value is None else f'{value:+.3f} ns'}"
                   for (name, delay), value in worst.items() if value is None or value < 0]
        figures = ", ".join(f"{name} {'setup' if delay == 'max' else 'hold'} {value:+.3f}"
                            for (name, delay), value in worst.items() if value is not None)
        warnings = lines_with(log, r"^Warning")
        if failing or warnings:
            check.record(view, False, f"{mode}: {'; '.join(failing) or 'checks met'}; "
                                      f"{len(warnings)} warnings{': ' + warnings[0] if warnings else ''}")
            return
        notes.append(f"{mode}: {figures} ns ({len(kept)} port commands, {len(left)} internal left out)")
    check.record(view, True, f"{len(pins)} signal pins as the netlist's ports; " + "; ".join(notes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(args.views).resolve()
    check = ReadBack(views, out, args.threads)
    print(f"read_views: {views}", flush=True)
    if not views.is_dir():
        print(f"read_views: FAIL, no folder {views}")
        sys.exit(1)

    lefs, libs, driver_libs = kit_files()
    check_gds(check)
    check_layout(check, lefs, libs)
    for mode in MODES:
        check_sdc(check, lefs, libs, mode)
    for corner in CORNERS:
        check_spef(check, lefs, libs, corner)
    netlist = check.path(f"{TOP}.v")
    ports = netlist_ports(netlist) if netlist.is_file() else []
    for corner in CORNERS:
        if ports:
            check_model(check, driver_libs, corner, ports)
        else:
            check.record(f"Liberty {corner}", False, "no netlist ports to build the one-instance top from")

    # Summarize
    summary = [f"{view:<18} {'read' if read else 'NOT READ':<9} {note}" for view, read, note in check.rows]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    missed = [view for view, read, _ in check.rows if not read]
    if missed:
        print(f"read_views: FAIL, {len(missed)} of {len(check.rows)} views not read or not met: {', '.join(missed)}")
        sys.exit(1)
    print(f"read_views: PASS, {len(check.rows)} views read back")


if __name__ == "__main__":
    main()
