#!/usr/bin/env python3
# ======================================================================
# bench_probes.py   breaks a copy of the bench to see its checks fail
# ======================================================================
"""Each probe changes one line of a copy of the models or the bench,
builds the copy against the RTL and runs one test. The probe passes
when the run fails with the expected message."""

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = ["model/irlc_model_pkg.sv", "model/irlc_fabric.sv", "model/irlc_scoreboard.sv",
         "model/irlc_mirror.sv", "tb/irlc_tb.sv"]
DELIVER = "          data_out[c*128 +: 128] = ib_queue[c].pop_front();"
WAITED = "      waited++;"

# name: file, old text, new text, run, expected message
PROBES = {
    "loss": ("model/irlc_mirror.sv", DELIVER,
             DELIVER + "\n          if (cycle == 1500 && c == 3) valid_out[c] = 1'b0;",
             "workload", "lost"),
    "duplicate": ("model/irlc_mirror.sv", DELIVER,
                  DELIVER + "\n          if (cycle == 1500 && c == 3) ib_queue[c].push_front(data_out[c*128 +: 128]);",
                  "workload", "delivered again"),
    "corrupt": ("model/irlc_mirror.sv", DELIVER,
                DELIVER + "\n          if (cycle == 1500 && c == 3) data_out[c*128 + 77] = ~data_out[c*128 + 77];",
                "workload", "corrupted"),
    "latency": ("tb/irlc_tb.sv", "      word = lnk_tx_data[l*137 +: 137];\n      if (word[136:128] != check_bits(word[127:0])) continue;\n      channel = int'(word[15:12]);\n      if (channel >= N) continue;\n      sequence_number = resolve_sequence(word[11:0], wire_next[channel]);",
                "      word = late_tx_data[l*137 +: 137];\n      if (word[136:128] != check_bits(word[127:0])) continue;\n      channel = int'(word[15:12]);\n      if (channel >= N) continue;\n      sequence_number = resolve_sequence(word[11:0], wire_next[channel]);",
                "workload", "after 5 cycles, 4 expected"),
    "credits": ("model/irlc_mirror.sv", "          ob_owed[c]  = HOLD - int'(8'(ob_written[c] - ob_acked[c]));",
                "          ob_owed[c]  = HOLD + 2 - int'(8'(ob_written[c] - ob_acked[c]));",
                "workload", "more than the hold buffer"),
    "counter": ("model/irlc_mirror.sv", "          else if (corrected) tx_inject_corrected[l]++;",
                "          else if (corrected) tx_inject_corrected[l] += 2;",
                "errors", "LANE_CORRECTED"),
    "early": ("model/irlc_mirror.sv", "        if (payload[7] && previous_train) become_active();",
              "        if (1'b0) become_active();",
              "workload", "cycles after activation"),
    "slip": ("model/irlc_mirror.sv", '        restart_link("transmit frame moved by one cycle");',
             "        restart_link(\"transmit frame moved by one cycle\");\n        have_train = 1'b1;",
             "restart_odd", "after the mirror's frame moved"),
    "window": ("tb/irlc_tb.sv", "    return core_rise_time + CORE_EXIT * period_ns + REFUSAL_LIMIT * APB_PERIOD_NS;",
               "    return core_rise_time;",
               "resets", "ended with PSLVERR"),
    "refusal": ("tb/irlc_tb.sv", "  localparam int  REFUSAL_LIMIT = 3;",
                "  localparam int  REFUSAL_LIMIT = 0;",
                "resets", "apb_clk cycles"),
    "credit_end": ("model/irlc_mirror.sv", "          ob_owed[c]  = HOLD - int'(8'(ob_written[c] - ob_acked[c]));",
                   "          ob_owed[c]  = HOLD - 1 - int'(8'(ob_written[c] - ob_acked[c]));",
                   "workload", "when every flit is acknowledged"),
    "policy_wait": ("model/irlc_mirror.sv", "      far_change_last_end    = cycle;",
                    "      far_change_last_end    = cycle + 60;",
                    "policy", "after the last GRANT"),
    "held_data": ("tb/irlc_tb.sv", WAITED,
                  WAITED + "\n      if (waited == 2) apb_pwdata <= ~apb_pwdata;",
                  "commands", "APB address, write data or direction changed"),
    "held_glitch": ("tb/irlc_tb.sv", WAITED,
                    WAITED + "\n      if (waited == 2) fork begin #(2.0) apb_paddr = ~apb_paddr; "
                    "#(1.0) apb_paddr = ~apb_paddr; end join_none",
                    "commands", "APB address, write data or direction changed"),
    "held_psel": ("tb/irlc_tb.sv", WAITED,
                  WAITED + "\n      if (waited == 2) apb_psel <= 1'b0;",
                  "commands", "PSEL fell before PREADY"),
}

# The late copy of the lane words that the latency probe reads
LATE = ("  always @(posedge tx_clk) begin\n    word_t  word;",
        "  logic [N*137-1:0] late_tx_data;\n  always @(posedge core_clk) late_tx_data <= lnk_tx_data;\n"
        "  always @(posedge tx_clk) begin\n    word_t  word;")


def run_probe(name):
    path, old, new, test, expected = PROBES[name]
    work = os.path.join(ROOT, "build", "probe", name)
    shutil.rmtree(work, ignore_errors=True)
    for source in BENCH:
        os.makedirs(os.path.join(work, os.path.dirname(source)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, source), os.path.join(work, source))
    text = open(os.path.join(work, path)).read()
    if old not in text:
        return f"probe {name}: its line is no longer in {path}"
    text = text.replace(old, new, 1)
    if name == "latency":
        text = text.replace(LATE[0], LATE[1], 1)
    open(os.path.join(work, path), "w").write(text)

    rtl = ["rtl/irlc_pkg.sv"] + sorted("rtl/" + f for f in os.listdir(os.path.join(ROOT, "rtl"))
                                       if f.endswith(".sv") and f != "irlc_pkg.sv")
    cells = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell", name)
             for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
                          "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "irlc_tb", "-Mdir", os.path.join(work, "obj")] + cells + [
               "macros/fakeregfile_128x64.sv"] + rtl + [os.path.join(work, source) for source in BENCH]
    subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=False)
    binary = os.path.join(work, "obj", "Virlc_tb")
    if not os.path.exists(binary):
        return f"probe {name}: the copy did not build"
    output = subprocess.run([binary, f"+test={test}", "+seed=1", "+period_ns=0.68"], cwd=ROOT,
                            capture_output=True, text=True, check=False).stdout
    lines = [line for line in output.splitlines() if line.startswith("ERROR") or "BENCH" in line]
    caught = any(expected in line for line in lines) and any("BENCH FAIL" in line for line in lines)
    first = lines[0] if lines else "no output"
    return f"probe {name}: {'caught' if caught else 'MISSED'}; {first}"


if __name__ == "__main__":
    names = sys.argv[1:] or list(PROBES)
    results = [run_probe(name) for name in names]
    print("\n".join(results))
    missed = sum("caught" not in result for result in results)
    print(f"{len(results) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)
