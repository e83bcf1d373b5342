#!/usr/bin/env python3
"""Writes the small top layouts with spare flops that the spare flop check's self-test reads."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
UNIT = 1000
HEADER = ("# Written by tests/cases/spare_flops_bad/make_cases.py\nVERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN svr ;\nUNITS DISTANCE MICRONS 1000 ;\n"
          "DIEAREA ( 0 0 ) ( 100000 20000 ) ;\n")
TIED = ("D", "SI", "SE")


def good():
    """Cells (name, master, x, y) and nets (name, [(owner, pin)]) of the good layout. The clk_core leaf hangs on a
    copy of the root mux, with the same inputs, as the tree builder makes them."""
    cells = [
        ("u_clock_ctrl.u_root_mux.u_select_inv", "INVx2_ASAP7_75t_L", 1.0, 1.08),
        ("u_clock_ctrl.u_root_mux.u_select", "AO22x2_ASAP7_75t_L", 2.0, 1.08),
        ("clone_1_u_clock_ctrl_u_root_mux_u_select", "AO22x2_ASAP7_75t_SL", 3.0, 1.35),
        ("u_clock_ctrl.u_half_gate.u_icg", "ICGx2_ASAP7_75t_L", 4.0, 1.08),
        ("u_tap_bank0.u_read_gate.u_icg", "ICGx2_ASAP7_75t_L", 6.0, 1.08),
        ("clock_root", "BUFx12f_ASAP7_75t_L", 8.0, 1.08),
        ("clock_leaf_core", "BUFx4f_ASAP7_75t_L", 20.0, 1.35),
        ("clock_leaf_half", "BUFx4f_ASAP7_75t_L", 20.0, 1.62),
        ("u_axi_regs.address_q_0", "SDFHx1_ASAP7_75t_L", 12.0, 8.1),
        ("u_tap_ctrl.state_q_0", "SDFHx1_ASAP7_75t_L", 28.0, 8.1),
        ("u_tap_ctrl.read_data_q_0", "SDFHx1_ASAP7_75t_L", 32.0, 10.8),
        ("u_gather.valid_q_0", "SDFHx1_ASAP7_75t_L", 20.0, 10.8),
    ]
    nets = {
        "clk_core": [("PIN", "clk_core"), ("u_clock_ctrl.u_root_mux.u_select", "A1"),
                     ("clone_1_u_clock_ctrl_u_root_mux_u_select", "A1")],
        "scan_clk": [("PIN", "scan_clk"), ("u_clock_ctrl.u_root_mux.u_select", "B1"),
                     ("clone_1_u_clock_ctrl_u_root_mux_u_select", "B1")],
        "scan_mode": [("PIN", "scan_mode"), ("u_clock_ctrl.u_root_mux.u_select_inv", "A"),
                      ("u_clock_ctrl.u_root_mux.u_select", "B2"), ("clone_1_u_clock_ctrl_u_root_mux_u_select", "B2")],
        "scan_mode_n": [("u_clock_ctrl.u_root_mux.u_select_inv", "Y"), ("u_clock_ctrl.u_root_mux.u_select", "A2"),
                        ("clone_1_u_clock_ctrl_u_root_mux_u_select", "A2")],
        "scan_en": [("PIN", "scan_en"), ("u_clock_ctrl.u_half_gate.u_icg", "SE"),
                    ("u_tap_bank0.u_read_gate.u_icg", "SE")],
        "phase": [("u_clock_ctrl.u_half_gate.u_icg", "ENA")],
        "read_enable": [("u_tap_bank0.u_read_gate.u_icg", "ENA")],
        "clk_root": [("u_clock_ctrl.u_root_mux.u_select", "Y"), ("u_clock_ctrl.u_half_gate.u_icg", "CLK"),
                     ("u_tap_bank0.u_read_gate.u_icg", "CLK")],
        "clk_root_copy": [("clone_1_u_clock_ctrl_u_root_mux_u_select", "Y"), ("clock_root", "A")],
        "clk_root_buffered": [("clock_root", "Y"), ("clock_leaf_core", "A")],
        "clk_core_leaf": [("clock_leaf_core", "Y"), ("u_gather.valid_q_0", "CLK")],
        "clk_half": [("u_clock_ctrl.u_half_gate.u_icg", "GCLK"), ("clock_leaf_half", "A")],
        "clk_half_leaf": [("clock_leaf_half", "Y"), ("u_axi_regs.address_q_0", "CLK"),
                          ("u_tap_ctrl.state_q_0", "CLK")],
        "bank_read_clock": [("u_tap_bank0.u_read_gate.u_icg", "GCLK"), ("u_tap_ctrl.read_data_q_0", "CLK")],
        "address_q_0_qn": [("u_axi_regs.address_q_0", "QN"), ("u_tap_ctrl.state_q_0", "D")],
    }
    for number, x in ((0, 10.0), (1, 30.0)):
        name = f"spare_{number:03d}"
        cells += [(f"{name}_tie", "TIELOx1_ASAP7_75t_L", x, 5.4),
                  (f"{name}_flop_core", "SDFHx1_ASAP7_75t_L", x + 0.162, 5.4),
                  (f"{name}_flop_half", "SDFHx1_ASAP7_75t_L", x + 1.512, 5.4)]
        nets[f"{name}_low"] = [(f"{name}_tie", "L")] + [(f"{name}_flop_{domain}", pin) for domain in ("core", "half")
                                                        for pin in TIED]
        nets["clk_core_leaf"].append((f"{name}_flop_core", "CLK"))
        nets["clk_half_leaf"].append((f"{name}_flop_half", "CLK"))
    return cells, nets


def move_pin(nets, pin, to):
    for connections in nets.values():
        if pin in connections:
            connections.remove(pin)
    nets.setdefault(to, []).append(pin)


def write(name, cells, nets):
    lines = [HEADER, f"COMPONENTS {len(cells)} ;"]
    for cell, master, x, y in cells:
        lines.append(f"    - {cell} {master} + PLACED ( {round(x * UNIT)} {round(y * UNIT)} ) N ;")
    ports = ("clk_core", "scan_clk", "scan_mode", "scan_en")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for number, port in enumerate(ports):
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL\n"
                     f"      + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 {1200 + 2000 * number} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {owner} {pin} )" for owner, pin in connections)
                     + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    (HERE / f"{name}.def").write_text("\n".join(lines))


def main():
    write("top", *good())

    # Each bad layout differs from the good one in one place.
    cells, nets = good()
    move_pin(nets, ("spare_001_flop_core", "CLK"), "bank_read_clock")
    write("gated", cells, nets)

    cells, nets = good()
    move_pin(nets, ("spare_000_flop_half", "CLK"), "clk_core_leaf")
    write("wrong_domain", cells, nets)

    cells, nets = good()
    cells.append(("clock_invert_half", "INVx2_ASAP7_75t_L", 30.0, 1.62))
    nets["clk_half_leaf"].append(("clock_invert_half", "A"))
    move_pin(nets, ("spare_001_flop_half", "CLK"), "clk_half_inverted")
    nets["clk_half_inverted"].insert(0, ("clock_invert_half", "Y"))
    write("inverted", cells, nets)

    cells, nets = good()
    move_pin(nets, ("spare_000_flop_core", "CLK"), "clk_core")
    write("before_root", cells, nets)

    cells, nets = good()
    move_pin(nets, ("clone_1_u_clock_ctrl_u_root_mux_u_select", "B1"), "clk_core")
    write("not_a_copy", cells, nets)

    cells, nets = good()
    move_pin(nets, ("spare_001_flop_core", "D"), "address_q_0_qn")
    write("untied", cells, nets)

    cells, nets = good()
    cells = [cell for cell in cells if cell[0] != "spare_001_flop_half"]
    for connections in nets.values():
        connections[:] = [pin for pin in connections if pin[0] != "spare_001_flop_half"]
    write("missing", cells, nets)

    cells, nets = good()
    cells.append(("u_tap_ctrl.state_q_1", "SDFHx1_ASAP7_75t_L", 60.0, 10.8))
    nets["clk_half_leaf"].append(("u_tap_ctrl.state_q_1", "CLK"))
    write("far", cells, nets)


if __name__ == "__main__":
    main()
