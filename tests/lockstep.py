#!/usr/bin/env python3
"""usage: lockstep.py reference REF_RTL OUT PREFIX
       lockstep.py wrapper DUT NEW_RTL OUT PREFIX"""
import re
import sys
from pathlib import Path

# Allowed differences, each from a statement of doc/interface.rst ("Interface specification", section).
# A port is left out of the comparison only in the cycles in which the statement leaves its value unknown:
# until the first cycle in which "until" holds in either copy (the same expression of the reference copy's
# outputs), or, for "@adv", until the cycle after the tile's first possible advance. No other port and no
# other cycle is masked.
MASKS = {
    "perak_txc": [
        # port             until                          section          statement
        ("dec_lane_data0", "dec_lane_valid0",             "Decoder outputs",
         "not reset, so it is unknown from power-up until the first word"),
        ("dec_lane_data1", "dec_lane_valid1",             "Decoder outputs",
         "not reset, so it is unknown from power-up until the first word"),
        ("map_data",       "|map_valid",                  "Mapper",
         "holds the last blocks sent; like dec_lane_data{f}, it is not reset"),
        ("s_axil_rdata",   "s_axil_rvalid",               "AXI4-Lite",
         "unknown before the first read"),
    ],
    "txc_tile": [
        # The read word loads on an advance. The tile advances where adv_hold is 0 and every tile's flag of one
        # kind is set (or in test mode, where the read register's clock gate is open), so the mask ends in the
        # cycle after the first such cycle, which is not later than after the first advance.
        ("rd_data",        "@adv",                        "Tile ports",
         "not reset, held between advances"),
        ("rd_marker",      "@adv",                        "Tile ports",
         "like rd_data"),
    ],
}

# Bench reaches into the DUT: the review bench watches dut.reg_clk and presets counters through
# dut.u_regs.tally. The wrapper gives it the new copy's register clock, and a bench write to the counters
# goes to both copies, as any other stimulus does.
HOOKS = {
    "perak_txc": """
  // bench hooks: dut.reg_clk and dut.u_regs.tally of tests/txc_review_tb.sv
  logic reg_clk;
  assign reg_clk = u_new.reg_clk;

  lockstep_tally_hook u_regs ();

  // A process that waits for the bench's write, not an always block, which would be taken as logic that
  // drives the counters in every cycle.
  for (genvar index = 0; index < $size(u_regs.tally); index++) begin : g_tally_hook
    initial forever begin
      @(u_regs.tally[index]);
      u_new.u_regs.tally[index] = u_regs.tally[index];
      u_ref.u_regs.tally[index] = u_regs.tally[index];
    end
  end
""",
}

HOOK_MODULES = {
    "perak_txc": """
// the counters that the review bench presets through the hierarchy (txc_regs, three tallies)
module lockstep_tally_hook;
  logic [15:0] tally [3];
endmodule
""",
}

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(\w+)", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def reference(ref_rtl, out, prefix):
    """Copy the reference RTL with every module and package declared in it renamed."""
    ref_rtl, out = Path(ref_rtl), Path(out)
    out.mkdir(parents=True, exist_ok=True)
    files = sorted(list(ref_rtl.glob("*.sv")) + list(ref_rtl.glob("sram/*.sv")))
    names = set()
    for path in files:
        names.update(name for _, name in DECLARATION.findall(strip_comments(path.read_text())))
    if not names:
        sys.exit(f"lockstep: no module in {ref_rtl}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    written = []
    for path in files:
        target = out / (prefix + path.name)
        target.write_text(pattern.sub(lambda match: prefix + match.group(1), path.read_text()))
        written.append(target)
    packages = [path for path in written if re.search(r"^\s*package\b", path.read_text(), re.M)]
    ordered = packages + [path for path in written if path not in packages]
    (out / "files.txt").write_text("".join(f"{path}\n" for path in ordered))
    print(f"lockstep: reference modules renamed with {prefix}: {len(names)} names in {len(files)} files")


def header_of(text, dut):
    """Start and end of the DUT's module header, from 'module' to the ';' after its port list."""
    start = re.search(rf"^\s*module\s+{dut}\b", text, re.M)
    if not start:
        return None
    depth = 0
    ports_closed = False
    group_is_parameters = False
    index = start.end()
    while index < len(text):
        if text.startswith("//", index):
            index = text.index("\n", index)
            continue
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        char = text[index]
        if char == "(":
            if depth == 0:
                group_is_parameters = text[:index].rstrip().endswith("#")
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0 and not group_is_parameters:
                ports_closed = True
        elif char == ";" and depth == 0 and ports_closed:
            return start.start(), index + 1
        index += 1
    sys.exit(f"lockstep: no end of the header of {dut}")


def wrapper(dut, new_rtl, out, prefix):
    new_rtl, out = Path(new_rtl), Path(out)
    out.mkdir(parents=True, exist_ok=True)
    source = None
    for path in sorted(list(new_rtl.glob("*.sv")) + list(new_rtl.glob("sram/*.sv"))):
        if re.search(rf"^\s*module\s+{dut}\b", path.read_text(), re.M):
            source = path
    if source is None:
        sys.exit(f"lockstep: no module {dut} in {new_rtl}")
    text = source.read_text()
    begin, end = header_of(text, dut)
    header = text[begin:end]

    # the new copy, with its top renamed
    renamed = text[:begin] + re.sub(rf"\bmodule\s+{dut}\b", f"module new_{dut}", header, count=1) + text[end:]
    (out / f"new_{dut}.sv").write_text(renamed)

    plain = strip_comments(header)
    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", plain)
    ports = re.findall(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?=[,)])", plain)
    if not ports:
        sys.exit(f"lockstep: no ports found in the header of {dut}")
    outputs = [name for direction, name in ports if direction == "output"]
    if "clk" not in [name for _, name in ports]:
        sys.exit(f"lockstep: {dut} has no port clk")

    masks = {port: (until, section, statement) for port, until, section, statement in MASKS.get(dut, [])}
    for port in masks:
        if port not in outputs:
            sys.exit(f"lockstep: mask of {port}, which is not an output of {dut}")

    def ref(expression):
        return re.sub(r"\b(" + "|".join(outputs) + r")\b", r"ref_\1", expression)

    lines = []
    emit = lines.append
    emit(f"// Lockstep wrapper of {dut}, written by tests/lockstep.py: the new RTL (new_{dut}) drives the bench,")
    emit(f"// the reference RTL ({prefix}{dut}) takes the same inputs, and every output bit is compared in every cycle.")
    emit(HOOK_MODULES.get(dut, ""))
    emit(header)
    emit("")
    emit("  // the reference copy's outputs")
    for name in outputs:
        emit(f"  logic [$bits({name})-1:0] ref_{name};")
    emit("")
    params = ", ".join(f".{name}({name})" for name in parameters)
    params = f" #({params})" if params else ""
    new_ports = ",\n".join(f"    .{name} ({name})" for _, name in ports)
    ref_ports = ",\n".join(f"    .{name} ({'ref_' + name if direction == 'output' else name})" for direction, name in ports)
    emit(f"  new_{dut}{params} u_new (\n{new_ports}\n  );")
    emit("")
    emit(f"  {prefix}{dut}{params} u_ref (\n{ref_ports}\n  );")
    emit(HOOKS.get(dut, ""))
    emit("  // comparison")
    emit("  longint lockstep_cycle = 0;")
    emit("  longint lockstep_compared = 0;")
    emit("  longint lockstep_differing = 0;")
    emit("  int lockstep_lines = 0;")
    emit("  int lockstep_max_lines;")
    emit("")
    emit("  initial begin")
    emit("    if (!$value$plusargs(\"lockstep_lines=%d\", lockstep_max_lines))")
    emit("      lockstep_max_lines = 200;")
    for name in parameters:
        emit(f"    $display(\"LOCKSTEP {dut}: parameter {name} %0d in the new copy, %0d in the reference\", "
             f"u_new.{name}, u_ref.{name});")
        emit(f"    if (u_new.{name} != u_ref.{name})")
        emit(f"      $display(\"LOCKSTEP FAIL: parameter {name} differs between the copies\");")
    emit("  end")
    emit("")
    emit("  always @(posedge clk)")
    emit("    lockstep_cycle <= lockstep_cycle + 1;")
    emit("")
    if masks:
        emit("  // allowed differences (doc/interface.rst)")
        for port, (until, section, statement) in masks.items():
            emit(f"  //   {port}: \"Interface specification\", section \"{section}\": {statement}")
        emit("  // Each mask covers the cycles before its port's value is defined, and counts the differences it hid.")
        for port in masks:
            emit(f"  bit defined_{port} = 0;")
            emit(f"  longint masked_{port} = 0;")
        if any(until == "@adv" for until, _, _ in masks.values()):
            emit("  // earliest load of the read-data register: an advance, or test mode")
            emit("  logic [$bits(adv_ready_in)/2-1:0] lockstep_ready_hold;")
            emit("  logic [$bits(adv_ready_in)/2-1:0] lockstep_ready_adv;")
            emit("  bit lockstep_loaded = 0;")
            emit("  for (genvar tile = 0; tile < $bits(adv_ready_in) / 2; tile++) begin : g_flags")
            emit("    assign lockstep_ready_hold[tile] = adv_ready_in[2*tile];")
            emit("    assign lockstep_ready_adv[tile] = adv_ready_in[2*tile+1];")
            emit("  end")
            emit("  always @(posedge clk)")
            emit("    if (test_mode || (!adv_hold && (&lockstep_ready_hold || &lockstep_ready_adv)))")
            emit("      lockstep_loaded <= 1;")
        emit("")
    emit("  task automatic lockstep_report(string port, string new_value, string ref_value);")
    emit("    if (lockstep_lines < lockstep_max_lines)")
    emit("      $display(\"LOCKSTEP DIFF cycle %0d time %.3f ns port %s new 'h%s ref 'h%s\",")
    emit("               lockstep_cycle, $realtime, port, new_value, ref_value);")
    emit("    else if (lockstep_lines == lockstep_max_lines)")
    emit("      $display(\"LOCKSTEP DIFF: more differences are counted but not printed (+lockstep_lines=N)\");")
    emit("    lockstep_lines++;")
    emit("  endtask")
    emit("")
    emit("  always @(negedge clk) begin")
    emit("    bit differ;")
    emit("    differ = 0;")
    emit("    lockstep_compared++;")
    for port, (until, _, _) in masks.items():
        if until == "@adv":
            emit(f"    if (lockstep_loaded) defined_{port} = 1;")
        else:
            emit(f"    if (({until}) || ({ref(until)})) defined_{port} = 1;")
    for name in outputs:
        if name in masks:
            emit(f"    if ({name} !== ref_{name}) begin")
            emit(f"      if (!defined_{name}) masked_{name}++;")
            emit(f"      else begin differ = 1; lockstep_report(\"{name}\", $sformatf(\"%h\", {name}), $sformatf(\"%h\", ref_{name})); end")
            emit("    end")
        else:
            emit(f"    if ({name} !== ref_{name}) begin")
            emit(f"      differ = 1; lockstep_report(\"{name}\", $sformatf(\"%h\", {name}), $sformatf(\"%h\", ref_{name}));")
            emit("    end")
    emit("    if (differ)")
    emit("      lockstep_differing++;")
    emit("  end")
    emit("")
    emit("  final begin")
    for port in masks:
        emit(f"    $display(\"LOCKSTEP mask {port}: %0d cycles differed before its value was defined\", masked_{port});")
    emit("    if (lockstep_differing == 0)")
    emit(f"      $display(\"LOCKSTEP PASS: {dut}, %0d cycles compared, 0 differing cycles\", lockstep_compared);")
    emit("    else")
    emit(f"      $display(\"LOCKSTEP FAIL: {dut}, %0d cycles compared, %0d differing cycles\", lockstep_compared, lockstep_differing);")
    emit("  end")
    emit("")
    emit("endmodule")
    (out / f"{dut}_lockstep.sv").write_text("\n".join(lines) + "\n")
    print(f"lockstep: wrapper of {dut} with {len(outputs)} outputs compared, {len(masks)} masked until defined, "
          f"parameters {', '.join(parameters) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "reference":
        reference(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "wrapper":
        wrapper(*sys.argv[2:])
    else:
        sys.exit(__doc__)
