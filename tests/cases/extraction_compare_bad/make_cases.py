"""Writes the cases of this folder (see README.rst): python3 make_cases.py, from any folder."""
import os
out = os.path.dirname(os.path.abspath(__file__))
PERIOD = 941.176

def build(side, keys, faster):
    rows = []
    for k in keys:
        d1 = 700.0 - 5.0 * k - faster.get(k, 0.0)
        cap = 4.0 - (0.5 if faster.get(k, 0) > 5 else 0.0)
        d2 = 3.0
        arrival = 6.0 + d1 + d2
        required = PERIOD + 6.0 - 28.0 - 20.0
        rows.append((required - arrival, k, d1, d2, cap, arrival, required))
    rows.sort()
    lines = [f"meta\tlevel\tsvr_lane", f"meta\tside\t{side}", "meta\tcorner\tSS",
             "meta\tsdc\tconstraints/svr_lane_func.sdc", f"meta\tspef\t{side}.spef", "meta\tcount\t20",
             "meta\tunannotated_loaded_drivers\t0"]
    for rank, (slack, k, d1, d2, cap, arrival, required) in enumerate(rows, 1):
        start = f"u_regs.control_q[{k}]$_DFF_P_"
        end = f"u_regs.status_q[{k}]$_DFF_P_"
        lines.append("\t".join(["path", str(rank), end + "/D", start + "/QN", "clk_core", f"{slack:.3f}",
                                f"{arrival:.3f}", f"{required:.3f}", f"{d2:.3f}", f"{d1:.3f}", "6.000", "6.000",
                                "2.000", "worst"]))
        lines.append(f"term\t{rank}\tarrival\tclock clk_core (rise edge)\t0.000\t0.000")
        lines.append(f"stage\t{rank}\tlaunch_clock\tclk_core\tin\trise\t1\t2.000\t10.000\t5.000\t5.000\tcell\tclk_core")
        lines.append(f"stage\t{rank}\tlaunch_clock\t{start}/CLK\tSDFHx1_ASAP7_75t_L\trise\t\t\t10.000\t1.000\t6.000\tnet\tclk_core")
        lines.append(f"stage\t{rank}\tdata\t{start}/QN\tSDFHx1_ASAP7_75t_L\tfall\t1\t{cap:.3f}\t40.000\t{d1:.3f}\t{6 + d1:.3f}\tcell\tstatus_next[{k}]")
        lines.append(f"stage\t{rank}\tdata\t{end}/D\tSDFHx1_ASAP7_75t_L\tfall\t\t\t41.000\t{d2:.3f}\t{arrival:.3f}\tnet\tstatus_next[{k}]")
        lines.append(f"term\t{rank}\trequired\tclock clk_core (rise edge)\t{PERIOD:.3f}\t{PERIOD:.3f}")
        lines.append(f"stage\t{rank}\tcapture_clock\tclk_core\tin\trise\t1\t2.000\t10.000\t5.000\t{PERIOD + 5:.3f}\tcell\tclk_core")
        lines.append(f"stage\t{rank}\tcapture_clock\t{end}/CLK\tSDFHx1_ASAP7_75t_L\trise\t\t\t10.000\t1.000\t{PERIOD + 6:.3f}\tnet\tclk_core")
        lines.append(f"term\t{rank}\trequired\tclock uncertainty\t-28.000\t{PERIOD + 6 - 28:.3f}")
        lines.append(f"term\t{rank}\trequired\tlibrary setup time\t-20.000\t{required:.3f}")
    lines.append(f"end\t{len(rows)}")
    return lines

def write(name, lines):
    with open(os.path.join(out, name), "w") as file:
        file.write("\n".join(lines) + "\n")

keys = list(range(20))
flow = build("flow", keys, {})
signoff = build("signoff", keys, {k: 2.0 for k in keys} | {3: 14.0})
write("good_flow.tsv", flow)
write("good_signoff.tsv", signoff)
write("unparsed_signoff.tsv", [l.replace("\t3.000\t", "\t3.0.0\t", 1) if l.startswith("stage\t5\tdata") and l.endswith(("net\tstatus_next[15]", "net\tstatus_next[4]")) or (l.startswith("stage\t5\tdata") and "\tnet\t" in l) else l for l in signoff])
write("endpoint_missing_signoff.tsv", build("signoff", list(range(19)) + [25], {k: 2.0 for k in keys} | {25: 130.0}))
few = build("flow", list(range(19)), {})
write("few_flow.tsv", few)
write("truncated_signoff.tsv", signoff[:-1])
sums = []
for l in signoff:
    f = l.split("\t")
    if f[0] == "path" and f[1] == "4":
        f[8] = "4.000"
    sums.append("\t".join(f))
write("sums_signoff.tsv", sums)
