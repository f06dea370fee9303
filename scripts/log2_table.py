#!/usr/bin/env python3
# prints the log2 table of rtl/brora_corr_log.sv as SystemVerilog functions
import math

base = [round(65536 * math.log2(1 + i / 64)) for i in range(65)]

print("  function automatic logic [15:0] table_base(input logic [5:0] index);")
print("    case (index)")
for i in range(64):
    print(f"      6'd{i}: table_base = 16'd{base[i]};")
print("      default: table_base = '0;")
print("    endcase")
print("  endfunction")
print()
print("  function automatic logic [10:0] table_slope(input logic [5:0] index);")
print("    case (index)")
for i in range(64):
    print(f"      6'd{i}: table_slope = 11'd{base[i + 1] - base[i]};")
print("      default: table_slope = '0;")
print("    endcase")
print("  endfunction")
