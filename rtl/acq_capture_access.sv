// SRAM port registers of the four capture SRAMs.
module acq_capture_access (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        even_write,
  input  logic        even_write_bank,
  input  logic [6:0]  even_write_word,
  input  logic        odd_write,
  input  logic        odd_write_bank,
  input  logic [6:0]  odd_write_word,
  input  logic        read_request,
  input  logic        read_bank,
  input  logic [7:0]  read_bin,
  output logic [3:0]  sram_chip_enable,
  output logic [3:0]  sram_write_enable,
  output logic [27:0] sram_address
);

  // SRAM s is bank s[1], odd bins when s[0] is set
  for (genvar s = 0; s < 4; s++) begin : g_port
    localparam logic BANK = (s / 2) == 1;
    localparam logic ODD = (s % 2) == 1;

    logic       write_here;
    logic       read_here;
    logic [6:0] write_word;

    assign write_here = ODD ? (odd_write & (odd_write_bank == BANK)) : (even_write & (even_write_bank == BANK));
    assign write_word = ODD ? odd_write_word : even_write_word;
    assign read_here = read_request & (read_bank == BANK) & (read_bin[0] == ODD);

    // A write wins over a read of the same SRAM. The top never asks for both.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sram_chip_enable[s] <= 1'b0;
        sram_write_enable[s] <= 1'b0;
      end else begin
        sram_chip_enable[s] <= write_here | read_here;
        sram_write_enable[s] <= write_here;
      end
    end

    // Bank rule: a block is never written into the bank that a pass or a
    // read-back reads, so a read and a write never meet in one SRAM. The
    // check waits for the first reset, because gate-level runs start every
    // register at random. Synthesis drops the assertion and its flag.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n && reset_seen) begin
        assert (!(write_here && read_here)) else $error("capture SRAM %0d written and read in one cycle", s);
      end
    end

    always_ff @(posedge clk) begin
      sram_address[7*s +: 7] <= write_here ? write_word : read_bin[7:1];
    end
  end

endmodule
