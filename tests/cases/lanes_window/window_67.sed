# Deskew with release 1.1's acceptance window of 67 cycles, made from rtl/deskew.sv
s/^  localparam logic \[6:0\] WINDOW_LAST = 7'd70;$/  localparam logic [6:0] WINDOW_LAST = 7'd67;/
