#!/bin/bash
# Usage: tests/cases/release_extra_stage.sh OUTPUT_DIR
# Copies rtl/ with one more register stage between the staging read and the rsp_ port: the final row-group
# mux is registered once more in the staging, and the release's slot pipeline gets a matching stage.
set -euo pipefail
cd "$(dirname "$0")/../.."
output=$1

rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output/"

python3 - "$output" <<'PYTHON'
import sys

def patch(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"release_extra_stage: {path}: anchor found {text.count(old)} times: {old.splitlines()[0]}")
    open(path, "w").write(text.replace(old, new))

staging = sys.argv[1] + "/rre_staging.sv"
release = sys.argv[1] + "/rre_release.sv"

patch(staging, """  always_ff @(posedge final_clk) begin
    rd_data  <= pair_high ? high_pair_data : low_pair_data;
    rd_check <= pair_check;
  end
""", """  logic         extra_valid;
  logic [511:0] extra_data;
  logic [63:0]  extra_check;

  always_ff @(posedge final_clk) begin
    extra_data  <= pair_high ? high_pair_data : low_pair_data;
    extra_check <= pair_check;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extra_valid <= 1'b0;
    end else if (rd_advance) begin
      extra_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_advance && extra_valid) begin
      rd_data  <= extra_data;
      rd_check <= extra_check;
    end
  end
""")

patch(release, "  slot_t        at_final;", "  slot_t        at_extra;\n  slot_t        at_final;")
patch(release, """                        || (at_final.valid && bank_match[at_final.bank])""",
      """                        || (at_extra.valid && bank_match[at_extra.bank])
                        || (at_final.valid && bank_match[at_final.bank])""")
patch(release, """                  || (at_final.valid && at_final.bank == write_bank)""",
      """                  || (at_extra.valid && at_extra.bank == write_bank)
                  || (at_final.valid && at_final.bank == write_bank)""")
patch(release, """      at_final.valid   <= 1'b0;
    end else if (advance) begin
      at_macro.valid   <= at_read.valid;
      at_channel.valid <= at_macro.valid;
      at_final.valid   <= at_channel.valid;""", """      at_extra.valid   <= 1'b0;
      at_final.valid   <= 1'b0;
    end else if (advance) begin
      at_macro.valid   <= at_read.valid;
      at_channel.valid <= at_macro.valid;
      at_extra.valid   <= at_channel.valid;
      at_final.valid   <= at_extra.valid;""")
patch(release, """      at_final[$bits(slot_t)-2:0]   <= at_channel[$bits(slot_t)-2:0];""",
      """      at_extra[$bits(slot_t)-2:0]   <= at_channel[$bits(slot_t)-2:0];
      at_final[$bits(slot_t)-2:0]   <= at_extra[$bits(slot_t)-2:0];""")
PYTHON
