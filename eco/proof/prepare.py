# run by eco/revc_proof.mk as yosys -y, with PROOF_UNIT (control, data_path, tag_pipe or read_rule),
# PROOF_FILES (one revision's RTL), PROOF_LIBS (the views that give the macros and the clock gate cell their
# pins) and PROOF_OUT (the netlist, RTLIL) in the environment
import os
import sys

from pyosys import libyosys as ys

# the slice's units; a proof keeps its own and cuts the others at their pins
SLICE_UNITS = ["reset_sync", "ctl_regs", "req_queue", "persist_policy", "fill_buffer", "tag_pipe",
               "victim_select", "data_path", "rsp_buffer", "miss_buffer"]
MACROS = ["fakeram7_256x256", "fakeram7_2048x39", "fakeram7_64x256", "fakeregfile_64x64"]
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"

# the D fields that data_path reads with d_valid, and those of the miss entry, read with d_miss
D_FIELDS = ["d_way", "d_set", "d_sector", "d_rsp_data", "d_id", "d_fill_err", "d_evict_addr", "d_poison"]
D_MISS_FIELDS = ["d_miss_kind", "d_miss_addr"]

# victim_select closes a loop with tag_pipe inside T (allocate and the victim come from tag_pipe's
# outputs in the same cycle), so the two are proved together. Its clearing walk is taken as free inputs,
# which the walk's 64 cycles after each core reset are one case of. The read_rule unit is a property of
# tag_pipe's D outputs, whose partial writes are flagged by req_queue, with its rule and lemmas bound in
# from the checkers listed.
UNITS = {
    "control": {"keep": ["ctl_regs", "persist_policy"], "free": [], "qualified": {}},
    "data_path": {
        "keep": ["data_path"],
        "free": [],
        "qualified": dict([("u_data_path.u_data_ram_%d.u_macro.wd_in" % way,
                            "u_data_path.u_data_ram_%d.u_macro.ce_in & u_data_path.u_data_ram_%d.u_macro.we_in"
                            % (way, way)) for way in range(8)]
                          + [("u_rsp_buffer.rsp_data", "u_rsp_buffer.rsp_push")]),
    },
    "tag_pipe": {
        "keep": ["tag_pipe", "victim_select"],
        "free": ["u_victim_select.clearing", "u_victim_select.clear_set"],
        "qualified": dict(
            [("u_data_path." + field, "u_data_path.d_valid") for field in D_FIELDS]
            + [("u_data_path." + field, "u_data_path.d_miss") for field in D_MISS_FIELDS]
            + [("u_tag_pipe.u_sector_state.u_macro." + pin, "u_tag_pipe.u_sector_state.u_macro.wen_in")
               for pin in ("waddr_in", "wdata_in")]
            + [("u_tag_pipe.u_policy_state.u_macro.waddr_in", "u_tag_pipe.u_policy_state.u_macro.wen_in")]),
    },
    "read_rule": {
        "keep": ["tag_pipe", "victim_select", "req_queue"],
        "free": ["u_victim_select.clearing", "u_victim_select.clear_set"],
        "qualified": {},
        "checkers": ["read_rule.sv"],
    },
}


def fail(message):
    print("prepare: " + message, file=sys.stderr)
    sys.exit(1)


def wire(module, name):
    found = module.wire(ys.IdString("\\" + name))
    if found is None:
        fail("no net " + name)
    return found


unit_name = os.environ.get("PROOF_UNIT", "")
if unit_name not in UNITS:
    fail("PROOF_UNIT is one of " + ", ".join(UNITS))
unit = UNITS[unit_name]
files = os.environ.get("PROOF_FILES", "").split()
libs = os.environ.get("PROOF_LIBS", "").split()
out = os.environ.get("PROOF_OUT", "")
if not files or not libs or not out:
    fail("PROOF_FILES, PROOF_LIBS and PROOF_OUT are needed")
files += [os.path.join(os.path.dirname(os.path.abspath(__file__)), name) for name in unit.get("checkers", [])]
for path in files + libs:
    if not os.path.isfile(path):
        fail("no file " + path)

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# read
for lib in libs:
    run("read_liberty -lib " + lib)
cut = [name for name in SLICE_UNITS if name not in unit["keep"]]
run("read_slang --top l2_slice --ignore-assertions --no-implicit-memories "
    + " ".join("--blackboxed-module " + name for name in cut) + " " + " ".join(files))
run("hierarchy -top l2_slice")
run("proc")
run("flatten")
top = design.top_module()

# ctl_clk is clk divided by two with rising edges aligned, made here from clk by a gate that opens
# every other cycle, so the proof has one clock
clk = ys.SigSpec(wire(top, "clk"))
ctl_clk = wire(top, "ctl_clk")
ctl_clk.port_input = False
top.fixup_ports()
phase = top.addWire(ys.IdString("\\proof_ctl_phase"), 1)
phase_next = top.addWire(ys.IdString("\\proof_ctl_phase_next"), 1)
top.addNot(ys.IdString("\\proof_ctl_phase_not"), ys.SigSpec(phase), ys.SigSpec(phase_next))
top.addDff(ys.IdString("\\proof_ctl_phase_reg"), clk, ys.SigSpec(phase_next), ys.SigSpec(phase))
gate = top.addCell(ys.IdString("\\proof_ctl_clock"), ys.IdString("\\" + CLOCK_GATE_CELL))
gate.setPort(ys.IdString("\\CLK"), clk)
gate.setPort(ys.IdString("\\ENA"), ys.SigSpec(phase))
gate.setPort(ys.IdString("\\SE"), ys.SigSpec(ys.Const(0, 1)))
gate.setPort(ys.IdString("\\GCLK"), ys.SigSpec(ctl_clk))

for name in unit["free"]:
    wire(top, name)
    run("expose -input w:" + name.replace(".", "?"))
    if not wire(top, name).port_input:
        fail(name + " was not made an input")

# cut the other units and the macros: their inputs become outputs, their outputs free inputs
boxes = ["t:" + name for name in cut + MACROS]
run("expose -evert " + " ".join(boxes))
if [cell for cell in top.cells_.values() if cell.type.str().lstrip("\\") in cut + MACROS]:
    fail("a unit or macro was not cut")

# a cut pin that only repeats a port of the slice shows nothing of the unit, and Rev C adds such pins
# (scan_en and the copies' load between two cut units), so these go, with the inputs that fed them alone
run("opt_clean")
driver = {}
pairs = [(lhs, rhs) for lhs, rhs in top.connections()]
pairs += [(cell.getPort(ys.IdString("\\Y")), cell.getPort(ys.IdString("\\A")))
          for cell in top.cells_.values() if cell.type.str() in ("$buf", "$_BUF_", "$pos")]
for lhs, rhs in pairs:
    for target, source in zip(lhs.to_sigbit_vector(), rhs.to_sigbit_vector()):
        if target.wire is not None:
            driver[(target.wire.name.str(), target.offset)] = source


def source_wire(bit):
    seen = 0
    while bit.wire is not None and not bit.wire.port_input and (bit.wire.name.str(), bit.offset) in driver \
            and seen < 10000:
        bit = driver[(bit.wire.name.str(), bit.offset)]
        seen += 1
    return bit.wire


for port in list(top.wires_.values()):
    if port.port_output and "." in port.name.str():
        sources = [source_wire(bit) for bit in ys.SigSpec(port).to_sigbit_vector()]
        if all(source is None or (source.port_input and source.name != port.name) for source in sources):
            port.port_output = False
read = set()
for cell in top.cells_.values():
    for pin, signal in cell.connections_.items():
        if cell.input(pin):
            read.update(source.name.str() for source in map(source_wire, signal.to_sigbit_vector()) if source)
for port in top.wires_.values():
    if port.port_output:
        read.update(source.name.str() for source in map(source_wire, ys.SigSpec(port).to_sigbit_vector()) if source)
for port in list(top.wires_.values()):
    if port.port_input and "." in port.name.str() and port.name.str() not in read:
        port.port_input = False
top.fixup_ports()
run("opt_clean")

# a port that Rev C holds while its qualifier is low is compared only while the qualifier is high
for name, qualifier in unit["qualified"].items():
    port = wire(top, name)
    if not port.port_output:
        fail(name + " is no output of the cut")
    width = port.width
    top.rename(port, ys.IdString("\\" + name + "_unqualified"))
    port.port_output = False
    shown = top.addWire(ys.IdString("\\" + name), width)
    shown.port_output = True
    select = ys.SigSpec()
    for term in qualifier.split("&"):
        select.append(ys.SigSpec(wire(top, term.strip())))
    if select.size() > 1:
        every = top.addWire(ys.IdString("\\proof_qualifier_" + name), 1)
        top.addReduceAnd(ys.IdString("\\proof_qualifier_and_" + name), select, ys.SigSpec(every))
        select = ys.SigSpec(every)
    top.addMux(ys.IdString("\\proof_qualify_" + name), ys.SigSpec(ys.Const(0, width)), ys.SigSpec(port), select,
               ys.SigSpec(shown))
top.fixup_ports()

# gate-level cells; an x in the front end's muxes takes the other input, alike in both revisions
run("opt_expr -mux_undef")
run("opt_clean")
run("techmap")
run("opt_expr -mux_undef")
run("opt_clean")
run("check -assert")
run("write_rtlil " + out)
