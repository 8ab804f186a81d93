module wacc_acc_ram
  import wacc_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   read,
  input  logic                   write,
  input  logic [WORD_WIDTH-1:0]  read_word,
  input  logic [WORD_WIDTH-1:0]  write_word,
  input  logic [MACRO_WIDTH-1:0] write_data,
  output logic [MACRO_WIDTH-1:0] read_data
);

  logic                  enable;
  logic [WORD_WIDTH-1:0] word;

  // test_mode keeps the array still while scan shifts random state through the address registers
  assign enable = (read | write) & ~test_mode;
  assign word = write ? write_word : read_word;

  if (WORDS_PER_MACRO == 256) begin : g_256
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write & ~test_mode),
      .addr_in (word),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_128
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write & ~test_mode),
      .addr_in (word),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
