# run by eco/revc_proof.mk as yosys -y, with PROOF_GOLDEN and PROOF_CANDIDATE (the netlists of Rev B and
# Rev C from prepare.py), PROOF_RESET_CYCLES (cycles of clk of the first reset) and PROOF_OUT (the miter,
# RTLIL) in the environment. With PROOF_GOLDEN empty the candidate's own proof_rule and proof_lemma_* nets
# are asserted instead of a comparison.
import os
import sys

from pyosys import libyosys as ys

CLOCK_GATE_CELL = "\\ICGx1_ASAP7_75t_L"
RESETS = ["u_core_reset.rst_sync_n", "u_ctl_reset.rst_sync_n", "u_core_reset_ctl.rst_sync_n"]

# registers that Rev C holds where Rev B loads, and the qualifier under which their readers read them
T_ACCESS_OR_EVICT = "u_tag_pipe.t_request | u_tag_pipe.t_replay | u_tag_pipe.t_evict"
T_OPERATION = ("u_tag_pipe.t_request | u_tag_pipe.t_replay | u_tag_pipe.t_fill | u_tag_pipe.t_walk"
               " | u_tag_pipe.t_evict | u_tag_pipe.t_wb")
QUALIFIED = {
    "u_tag_pipe.forward_sector": "u_tag_pipe.t_forward",
    "u_tag_pipe.forward_policy": "u_tag_pipe.t_forward",
    "u_tag_pipe.forward_tag": "u_tag_pipe.t_tag_forward",
    "u_tag_pipe.d_miss_kind": "u_tag_pipe.d_miss",
    "u_tag_pipe.d_miss_addr": "u_tag_pipe.d_miss",
    "u_data_path.c_read_data": "u_data_path.c_read",
}
for field in ("t_write", "t_full", "t_addr", "t_compare_tag", "t_evict_tag", "t_last", "t_qualify"):
    QUALIFIED["u_tag_pipe." + field] = T_ACCESS_OR_EVICT
for field in ("t_set", "t_sector", "t_sector_onehot", "t_way", "t_id", "t_poison", "t_fill_dirty", "t_fill_err"):
    QUALIFIED["u_tag_pipe." + field] = T_OPERATION
for field in ("d_way", "d_set", "d_sector", "d_rsp_data", "d_id", "d_fill_err", "d_evict_addr", "d_poison"):
    QUALIFIED["u_tag_pipe." + field] = "u_tag_pipe.d_valid"

# Rev C's copies, each compared with what its Rev B twin loads at the next edge while no load of the copy is pending
CURRENT = {
    "u_persist_policy.base": "~u_ctl_regs.window_copy_load",
    "u_persist_policy.limit": "~u_ctl_regs.window_copy_load",
}


def fail(message):
    print("miter: " + message, file=sys.stderr)
    sys.exit(1)


def ident(name):
    return ys.IdString(name if name.startswith(("\\", "$")) else "\\" + name)


golden = os.environ.get("PROOF_GOLDEN", "")
candidate = os.environ.get("PROOF_CANDIDATE", "")
out = os.environ.get("PROOF_OUT", "")
reset_cycles = int(os.environ.get("PROOF_RESET_CYCLES", "4"))
for path in (golden, candidate) if golden else (candidate,):
    if not os.path.isfile(path):
        fail("no netlist " + path)

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


if golden:
    run("read_rtlil " + golden)
    run("rename l2_slice gold")
run("read_rtlil " + candidate)
run("rename l2_slice gate")


# a gated flop takes its gate's enable, sampled at the same edge as its data, which is what the
# gate's latch holds at that edge; ctl_clk is itself a gated clk, so enables of its gates chain
def ungate(module):
    driver = {}
    for lhs, rhs in module.connections():
        for target, source in zip(lhs.to_sigbit_vector(), rhs.to_sigbit_vector()):
            if target.wire is not None:
                driver[(target.wire.name.str(), target.offset)] = source
    for cell in module.cells_.values():
        if cell.type.str() in ("$_BUF_", "$buf", "$pos"):
            for target, source in zip(cell.getPort(ident("Y")).to_sigbit_vector(),
                                      cell.getPort(ident("A")).to_sigbit_vector()):
                driver[(target.wire.name.str(), target.offset)] = source

    def net(signal):
        bit = signal.to_sigbit_vector()[0]
        seen = 0
        while bit.wire is not None and (bit.wire.name.str(), bit.offset) in driver and seen < 10000:
            bit = driver[(bit.wire.name.str(), bit.offset)]
            seen += 1
        if bit.wire is None:
            fail("%s: a clock is tied" % module.name.str())
        return (bit.wire.name.str(), bit.offset)

    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type == ident(CLOCK_GATE_CELL):
            enable = module.addWire(ys.IdString("$auto$ungate_" + cell.name.str().lstrip("\\")), 1)
            module.addOr(ys.IdString("$auto$ungate_or_" + cell.name.str().lstrip("\\")),
                         cell.getPort(ident("ENA")), cell.getPort(ident("SE")), ys.SigSpec(enable))
            gates[net(cell.getPort(ident("GCLK")))] = (cell.getPort(ident("CLK")), ys.SigSpec(enable))
            module.remove(cell)

    def root(clock):
        enable = ys.SigSpec(ys.Const(1, 1))
        seen = 0
        while net(clock) in gates and seen < 16:
            clock, gate_enable = gates[net(clock)]
            if enable.is_fully_ones():
                enable = gate_enable
            else:
                both = module.addWire(ys.IdString("$auto$ungate_and_%d" % len(module.wires_)), 1)
                module.addAnd(ys.IdString("$auto$ungate_andcell_%d" % len(module.cells_)), enable, gate_enable,
                              ys.SigSpec(both))
                enable = ys.SigSpec(both)
            seen += 1
        return clock, enable

    clocks = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind or "SR" in kind):
            if kind != "$_DFF_P_":
                fail("%s: flop %s of kind %s" % (module.name.str(), cell.name.str(), kind))
            clock, enable = root(cell.getPort(ident("C")))
            clocks[net(clock)] = clocks.get(net(clock), 0) + 1
            if not enable.is_fully_ones():
                module.addDffe(ys.IdString(cell.name.str() + "_enabled"), clock, enable, cell.getPort(ident("D")),
                               cell.getPort(ident("Q")))
                module.remove(cell)
    if list(clocks) != [("\\clk", 0)]:
        fail("%s: flops on %s, not on clk alone" % (module.name.str(), ", ".join("%s[%d]" % key for key in clocks)))
    print("miter: %s has %d flops on clk and %d clock gates" % (module.name.str(), clocks[("\\clk", 0)],
                                                                len(gates)))


for name in ("gold", "gate") if golden else ("gate",):
    ungate(design.module(ident(name)))

# both copies read the same inputs. A property compares no outputs, so the candidate's ports take the
# miter's names and its outputs go, which leaves only the cone of its assertions.
if golden:
    run("miter -equiv -flatten -make_assert gold gate miter")
else:
    run("rename gate miter")
    alone = design.module(ident("miter"))
    for port in list(alone.wires_.values()):
        if port.port_input:
            alone.rename(port, ident("in_" + port.name.str().lstrip("\\")))
        port.port_output = False
    alone.fixup_ports()
    run("opt_clean")
run("hierarchy -top miter")
top = design.module(ident("miter"))

# function mode
scan_en = top.wire(ident("in_scan_en"))
if scan_en is None:
    fail("no scan_en")
scan_en.port_input = False
top.connect(ys.SigSpec(scan_en), ys.SigSpec(ys.Const(0, 1)))

# the first reset: both synchronized resets low for the first cycles, free after them
clk = ys.SigSpec(top.wire(ident("in_clk")))
first_cycle = top.addWire(ident("proof_first_cycle"), 1)
top.addCell(ident("proof_initstate"), ys.IdString("$initstate")).setPort(ident("Y"), ys.SigSpec(first_cycle))
done = ys.SigSpec(ys.Const(1, 1))
for index in range(reset_cycles):
    loaded = top.addWire(ident("proof_reset_loaded_%d" % index), 1)
    stage = top.addWire(ident("proof_reset_stage_%d" % index), 1)
    top.addDff(ident("proof_reset_stage_reg_%d" % index), clk, done, ys.SigSpec(loaded))
    top.addMux(ident("proof_reset_stage_mux_%d" % index), ys.SigSpec(loaded), ys.SigSpec(ys.Const(0, 1)),
               ys.SigSpec(first_cycle), ys.SigSpec(stage))
    done = ys.SigSpec(stage)
held = 0
for name in RESETS:
    port = top.wire(ident("in_" + name))
    if port is None:
        continue
    held += 1
    free = top.addWire(ident("proof_free_" + name), 1)
    free.port_input = True
    top.rename(port, ident("proof_reset_" + name))
    port.port_input = False
    top.addAnd(ident("proof_reset_and_" + name), ys.SigSpec(free), done, ys.SigSpec(port))
if held == 0:
    fail("no synchronized reset reaches the unit")
top.fixup_ports()

# an operation that takes the read data at C reads the data macro at D, as tag_pipe sets it (specification,
# Issue to data path). Cut from tag_pipe, data_path would otherwise pass on the C read register as it was before
# the first read, which differs between the revisions once Rev C's way-mux selects power up free.
operation = dict((name, top.wire(ident("in_u_tag_pipe." + name))) for name in
                 ("d_valid", "d_access", "d_access_write", "d_rsp", "d_rsp_data", "d_fill", "d_merge", "d_evict"))
if all(port is not None for port in operation.values()):
    def logic(kind, *inputs):
        result = top.addWire(ys.IdString("$auto$read_at_d_%d" % len(top.wires_)), 1)
        getattr(top, "add" + kind)(ys.IdString("$auto$read_at_d_cell_%d" % len(top.cells_)), *inputs,
                                   ys.SigSpec(result))
        return ys.SigSpec(result)

    bit = dict((name, ys.SigSpec(port)) for name, port in operation.items())
    read_response = logic("And", logic("And", bit["d_rsp"], bit["d_rsp_data"]), logic("Not", bit["d_fill"]))
    takes_read = logic("And", bit["d_valid"], logic("Or", logic("Or", bit["d_merge"], bit["d_evict"]),
                                                      read_response))
    reads = logic("And", bit["d_access"], logic("Not", bit["d_access_write"]))
    rule = top.addCell(ident("proof_read_at_d"), ys.IdString("$assume"))
    rule.setPort(ident("A"), logic("Or", logic("Not", takes_read), reads))
    rule.setPort(ident("EN"), done)
    print("miter: an operation that takes the read data at C reads at D")

# Rev B powers up as Rev C: each flop of Rev B holds its Rev C twin's value in the first cycle, also
# where its enable keeps it from loading at the first edge
flops = {}
for cell in top.cells_.values():
    if cell.type.str() in ("$_DFF_P_", "$dffe"):
        bit = cell.getPort(ident("Q")).to_sigbit_vector()[0]
        if bit.wire is not None:
            flops[(bit.wire.name.str(), bit.offset)] = (cell, bit)
shared = 0
pairs = []
loads = {}
for (name, offset), (cell, bit) in sorted(flops.items(), key=lambda item: item[0]):
    side = next((prefix for prefix in ("\\gold.", "$flatten\\gold.") if name.startswith(prefix)), None)
    if side is None:
        continue
    twin = flops.get((side.replace("gold", "gate") + name[len(side):], offset))
    if twin is None:
        fail("flop %s of Rev B has no twin in Rev C" % name)
    pairs.append((name[len(side):], bit, twin[1]))
    clock = cell.getPort(ident("C" if cell.type.str() == "$_DFF_P_" else "CLK"))
    data = cell.getPort(ident("D"))
    loads[(name[len(side):], offset)] = data
    raw = top.addWire(ys.IdString("$auto$power_up_raw_%d" % shared), 1)
    top.addMux(ys.IdString("$auto$power_up_mux_%d" % shared), ys.SigSpec(raw), ys.SigSpec(twin[1], 1),
               ys.SigSpec(first_cycle), ys.SigSpec(bit, 1))
    if cell.type.str() == "$dffe":
        held = top.addWire(ys.IdString("$auto$power_up_next_%d" % shared), 1)
        top.addMux(ys.IdString("$auto$power_up_hold_%d" % shared), ys.SigSpec(bit, 1), data,
                   cell.getPort(ident("EN")), ys.SigSpec(held))
        data = ys.SigSpec(held)
    top.remove(cell)
    top.addDff(ys.IdString("$auto$power_up_reg_%d" % shared), clock, data, ys.SigSpec(raw))
    shared += 1
if golden:
    print("miter: %d flop bits of Rev B power up as their Rev C twins" % shared)

# lemmas that make the claim inductive: every flop of Rev B equals its twin in Rev C, and one that
# Rev C holds while Rev B loads equals it whenever its readers' qualifier is set
def signal(name):
    for side in ("gold.", "gate."):
        found = top.wire(ident(side + name))
        if found is not None:
            return ys.SigSpec(found)
    fail("no net %s for a qualifier" % name)


def qualifier(text):
    terms = []
    for term in text.split("|"):
        term = term.strip()
        value = signal(term.lstrip("~"))
        if value.size() > 1:
            reduced = top.addWire(ys.IdString("$auto$lemma_any_%d" % len(top.wires_)), 1)
            top.addReduceOr(ys.IdString("$auto$lemma_any_cell_%d" % len(top.cells_)), value, ys.SigSpec(reduced))
            value = ys.SigSpec(reduced)
        if term.startswith("~"):
            inverted = top.addWire(ys.IdString("$auto$lemma_not_%d" % len(top.wires_)), 1)
            top.addNot(ys.IdString("$auto$lemma_not_cell_%d" % len(top.cells_)), value, ys.SigSpec(inverted))
            value = ys.SigSpec(inverted)
        terms.append(value)
    result = terms[0]
    for term in terms[1:]:
        either = top.addWire(ys.IdString("$auto$lemma_or_%d" % len(top.wires_)), 1)
        top.addOr(ys.IdString("$auto$lemma_or_cell_%d" % len(top.cells_)), result, term, ys.SigSpec(either))
        result = ys.SigSpec(either)
    return result


groups = {}
for name, gold_bit, gate_bit in pairs:
    register = name.split("[")[0].rstrip()
    key = next((prefix for prefix in sorted(QUALIFIED, key=len, reverse=True)
                if register == prefix or register.startswith(prefix + "_reg")), None)
    groups.setdefault(key, []).append((gold_bit, gate_bit))
lemmas = 0
for key, bits in sorted(groups.items(), key=lambda item: item[0] or ""):
    equal = top.addWire(ys.IdString("$auto$lemma_equal_%d" % lemmas), 1)
    gold_side = ys.SigSpec()
    gate_side = ys.SigSpec()
    for gold_bit, gate_bit in bits:
        gold_side.append(ys.SigSpec(gold_bit, 1))
        gate_side.append(ys.SigSpec(gate_bit, 1))
    top.addEq(ys.IdString("$auto$lemma_eq_%d" % lemmas), gold_side, gate_side, ys.SigSpec(equal))
    holds = ys.SigSpec(equal)
    if key is not None:
        unqualified = top.addWire(ys.IdString("$auto$lemma_off_%d" % lemmas), 1)
        top.addNot(ys.IdString("$auto$lemma_off_cell_%d" % lemmas), qualifier(QUALIFIED[key]),
                   ys.SigSpec(unqualified))
        either = top.addWire(ys.IdString("$auto$lemma_holds_%d" % lemmas), 1)
        top.addOr(ys.IdString("$auto$lemma_holds_cell_%d" % lemmas), ys.SigSpec(unqualified), holds,
                  ys.SigSpec(either))
        holds = ys.SigSpec(either)
    check = top.addCell(ident("lemma_" + (key or "registers").replace(".", "_")), ys.IdString("$assert"))
    check.setPort(ident("A"), holds)
    check.setPort(ident("EN"), done)
    print("miter: lemma %s on %d flop bits%s" % (key or "of equal registers", len(bits),
                                                 " under " + QUALIFIED[key] if key else ""))
    lemmas += 1

# a copy that Rev C loads one edge after each change of its source is up to date while no load is pending. Stated
# here, this spares the induction a search back to the last change of the source, which it did not finish.
for register, condition in sorted(CURRENT.items()):
    bits = [(bit, loads[(name[len("\\gate."):], offset)]) for (name, offset), (cell, bit) in sorted(flops.items())
            if name.startswith("\\gate.") and name[len("\\gate."):] == register]
    if not bits:
        continue
    copy_side = ys.SigSpec()
    load_side = ys.SigSpec()
    for bit, data in bits:
        copy_side.append(ys.SigSpec(bit, 1))
        load_side.append(data)
    equal = top.addWire(ys.IdString("$auto$lemma_current_equal_%d" % lemmas), 1)
    top.addEq(ys.IdString("$auto$lemma_current_eq_%d" % lemmas), copy_side, load_side, ys.SigSpec(equal))
    unqualified = top.addWire(ys.IdString("$auto$lemma_current_off_%d" % lemmas), 1)
    top.addNot(ys.IdString("$auto$lemma_current_off_cell_%d" % lemmas), qualifier(condition), ys.SigSpec(unqualified))
    holds = top.addWire(ys.IdString("$auto$lemma_current_holds_%d" % lemmas), 1)
    top.addOr(ys.IdString("$auto$lemma_current_holds_cell_%d" % lemmas), ys.SigSpec(unqualified), ys.SigSpec(equal),
              ys.SigSpec(holds))
    check = top.addCell(ident("lemma_current_" + register.replace(".", "_")), ys.IdString("$assert"))
    check.setPort(ident("A"), ys.SigSpec(holds))
    print("miter: lemma %s of Rev C on %d flop bits equals its Rev B twin's next load under %s"
          % (register, len(bits), condition))
    lemmas += 1

# a property unit's rule and the lemmas that make it inductive, each a net of a checker bound into the RTL
if not golden:
    claims = sorted((wire.name.str(), wire) for wire in top.wires_.values()
                    if wire.name.str().rsplit(".", 1)[-1] == "proof_rule"
                    or wire.name.str().rsplit(".", 1)[-1].startswith("proof_lemma_"))
    if not any(name.endswith(".proof_rule") for name, wire in claims):
        fail("no proof_rule net in " + candidate)
    for name, wire in claims:
        check = top.addCell(ident("property_" + name.lstrip("\\").replace(".", "_")), ys.IdString("$assert"))
        check.setPort(ident("A"), ys.SigSpec(wire))
        print("miter: %s %s" % ("rule" if name.endswith(".proof_rule") else "lemma", name.lstrip("\\")))

# nothing is compared during the first reset
for cell in top.cells_.values():
    if cell.type.str() == "$assert":
        cell.setPort(ident("EN"), done)
run("check -assert")
run("write_rtlil " + out)
