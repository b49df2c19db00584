#!/usr/bin/env python3
# ============================================================================
# mutate.py  --  copy the RTL with one mutant applied by hand
# ============================================================================

import argparse
import pathlib
import re
import shutil
import sys

# ============================================================================
# Mutants
# ============================================================================

# Each edit is (file, pattern, replacement). A pattern must match exactly once
# in the current RTL, so a change of the RTL stops the script instead of
# leaving an unmutated copy behind.

def psum_lane0_free(name, zero, value):
    """Edits that take the reset off one control register of lane 0."""
    block = f"""
            if (lane == 0) begin : g_{name}_free
                always @(posedge gclk_control) begin
                    {name} <= {value};
                end
            end else begin : g_{name}_reset
                always @(posedge gclk_control or negedge rst_n) begin
                    if (!rst_n) {name} <= {zero};
                    else {name} <= {value};
                end
            end

            // SRAM enables follow advance"""
    pad = " " * (15 - len(name))
    return [
        ("azdec_psum.v", rf"\n                    {name}{pad}<= {zero};", ""),
        ("azdec_psum.v", rf"\n                    {name}{pad}<= {re.escape(value)};", ""),
        ("azdec_psum.v", r"\n\n            // SRAM enables follow advance", block),
    ]


STUCK_SYNC = r"""

module azdec_reset_sync_stuck (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 2'b00;
        end else begin
            stage <= 2'b11;
        end
    end

    assign rst_n_out = stage[1] | (scan_mode & rst_n_in);

endmodule
"""

MUTANTS = {
    # u_psum.g_lane[0].done_marks never reset
    "psum_done_marks": psum_lane0_free("done_marks", "2'd0", "write_marks"),
    # lane 0's done_valid never reset, which the output stream shows
    "psum_done_valid": psum_lane0_free("done_valid", "1'b0", "write_valid & write_complete"),
    # cosine_magnitude never reset
    "phasor_cosine_magnitude": [
        ("azdec_phasor_rom.v", r"\n            cosine_magnitude <= 17'd0;", ""),
        ("azdec_phasor_rom.v", r"\n            cosine_magnitude <= cosine_lookup;", ""),
        ("azdec_phasor_rom.v", r"\n    always @\(posedge gclk_magnitude or negedge rst_n\) begin",
         "\n    always @(posedge gclk_magnitude) begin\n"
         "        cosine_magnitude <= cosine_lookup;\n    end\n"
         "\n    always @(posedge gclk_magnitude or negedge rst_n) begin"),
    ],
    # the output register cosine never reset, which the port shows at once
    "phasor_cosine": [
        ("azdec_phasor_rom.v", r"\n            cosine <= 18'd0;", ""),
        ("azdec_phasor_rom.v",
         r"\n            cosine <= cosine_negative \? \(18'd0 - cosine_positive\) : cosine_positive;", ""),
        ("azdec_phasor_rom.v", r"\n    always @\(posedge gclk_phasor or negedge rst_n\) begin",
         "\n    always @(posedge gclk_phasor) begin\n"
         "        cosine <= cosine_negative ? (18'd0 - cosine_positive) : cosine_positive;\n    end\n"
         "\n    always @(posedge gclk_phasor or negedge rst_n) begin"),
    ],
    # u_reg_port.u_back_rst_sync.stage[0] stuck at 1
    "back_rst_sync_stuck": [
        ("azdec_reg_port.v", r"azdec_reset_sync u_back_rst_sync", "azdec_reset_sync_stuck u_back_rst_sync"),
        ("azdec_reset_sync.v", r"\n`default_nettype wire", STUCK_SYNC + "\n`default_nettype wire"),
    ],
}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ with one mutant applied.")
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["none"])
    parser.add_argument("source", type=pathlib.Path, help="RTL folder")
    parser.add_argument("target", type=pathlib.Path, help="folder for the copy")
    args = parser.parse_args()

    args.target.mkdir(parents=True, exist_ok=True)
    for path in sorted(args.source.glob("*.v")):
        shutil.copyfile(path, args.target / path.name)

    if args.mutant == "none":
        return 0

    for name, pattern, replacement in MUTANTS[args.mutant]:
        path = args.target / name
        text = path.read_text()
        matches = len(re.findall(pattern, text, flags=re.S))
        if matches != 1:
            print(f"mutate.py: {args.mutant}: pattern matches {matches} times in {name}: {pattern!r}",
                  file=sys.stderr)
            return 1
        text = re.sub(pattern, lambda _: replacement, text, count=1, flags=re.S)
        path.write_text(text)

    print(f"mutate.py: {args.mutant} applied in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
