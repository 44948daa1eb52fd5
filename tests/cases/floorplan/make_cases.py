#!/usr/bin/env python3
"""Small slice layouts for the floorplan check."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = 1000

LEF = """VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R
MACRO LOGICBLOCK
  CLASS CORE ;
  SIZE 30.0 BY 90.0 ;
  PIN A DIRECTION INPUT ; END A
END LOGICBLOCK
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64
"""

PORTS = (["pix_valid", "pix_frame_start", "pix_line_start", "pix_frame_end"] + [f"pix_data[{i}]" for i in range(10)]
         + ["clk_core", "rst_core_n", "rc_valid", "seg_pop", "seg_data_valid", "scan_en", "scan_mode",
            "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"])
OUTPUTS = {"rc_valid", "seg_data_valid", "scan_out[0]", "scan_out[1]"}


def dbu(value):
    return int(round(value * UNITS))


def layout(bad):
    die = (73.008, 146.07)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN csitx_slice ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;"]
    for row in range(533):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} N DO 1312 BY 1 STEP 54 0 ;")

    # Macros, logic and four flops
    # The bad layout mirrors one line buffer.
    srams = [("u_linebuf0.u_macro", 55.208, 1.08), ("u_linebuf1.u_macro", 55.208, 44.70),
             ("u_linebuf2.u_macro", 55.208, 88.32), ("u_fifo.u_macro", 19.08, 102.99)]
    flops = [(f"flop{i}", 10.0 + 2.0 * i, 20.0 + 10.0 * i) for i in range(4)]
    lines.append(f"COMPONENTS {len(srams) + len(flops) + 1} ;")
    for name, x, y in srams:
        orient = "FN" if bad and name == "u_linebuf1.u_macro" else "N"
        lines.append(f"    - {name} fakeram_256x64 + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append(f"    - u_logic LOGICBLOCK + PLACED ( {dbu(22.0)} {dbu(5.0)} ) N ;")
    for name, x, y in flops:
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END COMPONENTS")

    # Pins on the west edge
    # The bad layout puts scan_en on the north edge.
    lines.append(f"PINS {len(PORTS) + 1} ;")
    for index, name in enumerate(PORTS):
        direction = "OUTPUT" if name in OUTPUTS else "INPUT"
        x, y = 0, dbu(2.0 + 1.0 * index)
        if bad and name == "scan_en":
            x, y = dbu(30.0), dbu(die[1])
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( {x} {y} ) E ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER")
    lines.append(f"      + PORT + LAYER M6 ( -35000 -144 ) ( 35000 144 ) + FIXED ( {dbu(36.5)} {dbu(10.0)} ) N ;")
    lines.append("END PINS")

    # Routing channels beside the macro pins
    lines.append(f"BLOCKAGES {len(srams)} ;")
    for name, x, y in srams:
        edge = x - 2.5
        lines.append(f"    - PLACEMENT + SOFT RECT ( {dbu(edge - 4.0)} {dbu(y)} ) ( {dbu(edge)} {dbu(y + 42.0)} ) ;")
    lines.append("END BLOCKAGES")

    # Two chains of two flops
    # The bad layout leaves flop3 out of chain 1.
    nets = [("clk_core", ["( PIN clk_core )"] + [f"( {name} CLK )" for name, _, _ in flops]),
            ("scan_en", ["( PIN scan_en )"] + [f"( {name} SE )" for name, _, _ in flops]),
            ("scan_in[0]", ["( PIN scan_in[0] )", "( flop0 SI )"]),
            ("q0", ["( flop0 QN )", "( flop1 SI )"]),
            ("q1", ["( flop1 QN )", "( PIN scan_out[0] )"]),
            ("scan_in[1]", ["( PIN scan_in[1] )", "( flop2 SI )"]),
            ("q2", ["( flop2 QN )", "( PIN scan_out[1] )" if bad else "( flop3 SI )"]),
            ("q3", ["( flop3 QN )"] + ([] if bad else ["( PIN scan_out[1] )"]))]
    lines.append(f"NETS {len(nets)} ;")
    for name, members in nets:
        lines.append(f"    - {name} {' '.join(members)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    (HERE / "cells.lef").write_text(LEF)
    for name, bad in (("good", False), ("bad", True)):
        path = HERE / f"slice_{name}.def"
        path.write_text(layout(bad))
        print(f"make_cases: wrote {path.name}")


if __name__ == "__main__":
    main()
