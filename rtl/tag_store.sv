// Tag macro banks

module tag_store
  import llc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // row read at TA
  input  logic [MACRO_ADDR_BITS-1:0] read_address,
  input  logic read_bank,
  output logic [TAG_ROW_BITS-1:0] tag_row,

  // column write register
  input  logic write_load,
  input  logic [TAG_ROW_BITS-1:0] write_tag_row,
  input  logic [MACRO_ADDR_BITS-1:0] write_address,
  input  logic [1:0] write_booked,
  input  logic [1:0] write_enable,
  output logic [TAG_ROW_BITS-1:0] written_tag_row,

  // posted LRU words
  input  logic [1:0] lru_write,
  input  logic [MACRO_ADDR_BITS-1:0] lru_address [2],
  input  logic [63:0] lru_word [2],

  // clear walk
  input  logic clear_enable,
  input  logic [MACRO_ADDR_BITS-1:0] clear_address,

  // banks whose port may be used at the next edge, from registers
  input  logic [1:0] port_maybe,
  input  logic [1:0] lru_pending
);

  localparam int MACRO_BITS = 64;
  localparam int LRU_MACRO = TAG_MACROS - 1;

  logic [MACRO_BITS-1:0] bank_tag_column [2][TAG_MACROS];
  logic [MACRO_BITS-1:0] write_tag_column [TAG_MACROS];
  logic [MACRO_ADDR_BITS-1:0] write_address_held;
  logic macro_enable [2][TAG_MACROS];
  logic macro_write [2][TAG_MACROS];
  logic [MACRO_ADDR_BITS-1:0] macro_address [2][TAG_MACROS];
  logic [MACRO_BITS-1:0] macro_write_data [2][TAG_MACROS];
  logic macro_clk [2][TAG_MACROS];
  logic write_clk;

  // Select the bank that TA read
  for (genvar column = 0; column < TAG_MACROS; column++) begin : read_select
    assign tag_row[MACRO_BITS*column +: MACRO_BITS] = read_bank ? bank_tag_column[1][column] : bank_tag_column[0][column];
  end

  // Column write register
  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load | reset),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_held <= write_address;
    for (int column = 0; column < TAG_MACROS; column++) begin
      write_tag_column[column] <= write_tag_row[MACRO_BITS*column +: MACRO_BITS];
    end
  end

  // Read back the column write register
  for (genvar column = 0; column < TAG_MACROS; column++) begin : written_join
    assign written_tag_row[MACRO_BITS*column +: MACRO_BITS] = write_tag_column[column];
  end

  // Share each port between reads, row writes, LRU words and the clear walk
  for (genvar bank = 0; bank < 2; bank++) begin : bank_port
    for (genvar column = 0; column < TAG_MACROS; column++) begin : column_port
      logic lru_here;

      assign lru_here = (column == LRU_MACRO) && lru_write[bank];

      // Enable the macro by the gate's guess, so that no read waits for the issue decision
      assign macro_enable[bank][column] = port_maybe[bank] | lru_pending[bank];

      // Write rows, the clear walk and LRU words
      assign macro_write[bank][column] = write_enable[bank] | clear_enable | lru_here;

      // Hang the macro clock on the gated register tree
      // The gate opens on a guess from registers that covers every use.
      clock_gate u_macro_gate (
        .clk(clk),
        .enable(port_maybe[bank] | lru_pending[bank] | reset),
        .scan_en(scan_en),
        .gated_clk(macro_clk[bank][column])
      );

      // Steer the address by the port's user, the data by registers only
      always_comb begin
        if (clear_enable) begin
          macro_address[bank][column] = clear_address;
        end
        else if (write_enable[bank]) begin
          macro_address[bank][column] = write_address_held;
        end
        else if (lru_here) begin
          macro_address[bank][column] = lru_address[bank];
        end
        else begin
          macro_address[bank][column] = read_address;
        end
      end

      always_comb begin
        if (clear_enable) begin
          macro_write_data[bank][column] = '0;
        end
        else if (column == LRU_MACRO && !write_booked[bank]) begin
          macro_write_data[bank][column] = lru_word[bank];
        end
        else begin
          macro_write_data[bank][column] = write_tag_column[column];
        end
      end
    end
  end

  // Bank 0 tag macros
  sram_256x64 u_bank0_tag0 (
    .clk(macro_clk[0][0]),
    .enable(macro_enable[0][0]),
    .write(macro_write[0][0]),
    .address(macro_address[0][0]),
    .write_data(macro_write_data[0][0]),
    .read_data(bank_tag_column[0][0])
  );

  sram_256x64 u_bank0_tag1 (
    .clk(macro_clk[0][1]),
    .enable(macro_enable[0][1]),
    .write(macro_write[0][1]),
    .address(macro_address[0][1]),
    .write_data(macro_write_data[0][1]),
    .read_data(bank_tag_column[0][1])
  );

  sram_256x64 u_bank0_tag2 (
    .clk(macro_clk[0][2]),
    .enable(macro_enable[0][2]),
    .write(macro_write[0][2]),
    .address(macro_address[0][2]),
    .write_data(macro_write_data[0][2]),
    .read_data(bank_tag_column[0][2])
  );

  sram_256x64 u_bank0_tag3 (
    .clk(macro_clk[0][3]),
    .enable(macro_enable[0][3]),
    .write(macro_write[0][3]),
    .address(macro_address[0][3]),
    .write_data(macro_write_data[0][3]),
    .read_data(bank_tag_column[0][3])
  );

  sram_256x64 u_bank0_tag4 (
    .clk(macro_clk[0][4]),
    .enable(macro_enable[0][4]),
    .write(macro_write[0][4]),
    .address(macro_address[0][4]),
    .write_data(macro_write_data[0][4]),
    .read_data(bank_tag_column[0][4])
  );

  // Bank 1 tag macros
  sram_256x64 u_bank1_tag0 (
    .clk(macro_clk[1][0]),
    .enable(macro_enable[1][0]),
    .write(macro_write[1][0]),
    .address(macro_address[1][0]),
    .write_data(macro_write_data[1][0]),
    .read_data(bank_tag_column[1][0])
  );

  sram_256x64 u_bank1_tag1 (
    .clk(macro_clk[1][1]),
    .enable(macro_enable[1][1]),
    .write(macro_write[1][1]),
    .address(macro_address[1][1]),
    .write_data(macro_write_data[1][1]),
    .read_data(bank_tag_column[1][1])
  );

  sram_256x64 u_bank1_tag2 (
    .clk(macro_clk[1][2]),
    .enable(macro_enable[1][2]),
    .write(macro_write[1][2]),
    .address(macro_address[1][2]),
    .write_data(macro_write_data[1][2]),
    .read_data(bank_tag_column[1][2])
  );

  sram_256x64 u_bank1_tag3 (
    .clk(macro_clk[1][3]),
    .enable(macro_enable[1][3]),
    .write(macro_write[1][3]),
    .address(macro_address[1][3]),
    .write_data(macro_write_data[1][3]),
    .read_data(bank_tag_column[1][3])
  );

  sram_256x64 u_bank1_tag4 (
    .clk(macro_clk[1][4]),
    .enable(macro_enable[1][4]),
    .write(macro_write[1][4]),
    .address(macro_address[1][4]),
    .write_data(macro_write_data[1][4]),
    .read_data(bank_tag_column[1][4])
  );

endmodule
