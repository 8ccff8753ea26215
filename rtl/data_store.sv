// Data macro banks and row registers

module data_store
  import llc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int WORDS_PER_CYCLE = 16
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // row read at TA
  input  logic [MACRO_ADDR_BITS-1:0] read_address,

  // row register RD, one load enable a column
  input  logic [DATA_MACROS+CHECK_MACROS-1:0] row_load,
  input  logic [DATA_MACROS+CHECK_MACROS-1:0] row_bank,
  output logic [ROW_BITS-1:0] row,

  // column write registers
  input  logic write_load,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [MACRO_ADDR_BITS-1:0] write_address,
  input  logic [1:0] write_enable,
  output logic [ROW_BITS-1:0] written_row,

  // banks whose port may be used at the next edge, from registers
  input  logic [1:0] port_maybe
);

  localparam int MACRO_BITS = 128;
  localparam int SEGS_PER_CHECK = ROW_SEGS / CHECK_MACROS;

  logic [MACRO_BITS-1:0] bank_data_column [2][DATA_MACROS];
  logic [MACRO_BITS-1:0] bank_check_column [2][CHECK_MACROS];
  logic [MACRO_BITS-1:0] row_data_column [DATA_MACROS];
  logic [MACRO_BITS-1:0] row_check_column [CHECK_MACROS];
  logic [MACRO_BITS-1:0] write_data_column [DATA_MACROS];
  logic [MACRO_BITS-1:0] write_check_column [CHECK_MACROS];
  logic [MACRO_BITS-1:0] next_data_column [DATA_MACROS];
  logic [MACRO_BITS-1:0] next_check_column [CHECK_MACROS];
  logic [MACRO_ADDR_BITS-1:0] write_address_held;
  logic [1:0] macro_enable;
  logic [MACRO_ADDR_BITS-1:0] macro_address [2];
  logic macro_clk [2];
  logic address_clk;

  // Map row segments onto macro columns
  // Data macro k holds segments 2k and 2k+1, check macro c the check bytes of segments 16c to 16c+15.
  for (genvar segment = 0; segment < ROW_SEGS; segment++) begin : segment_map
    localparam int DATA_COLUMN = segment / 2;
    localparam int DATA_LSB = SEG_DATA_BITS * (segment % 2);
    localparam int CHECK_COLUMN = segment / SEGS_PER_CHECK;
    localparam int CHECK_LSB = SEG_CHECK_BITS * (segment % SEGS_PER_CHECK);
    localparam int ROW_LSB = SEG_BITS * segment;

    assign row[ROW_LSB +: SEG_DATA_BITS] = row_data_column[DATA_COLUMN][DATA_LSB +: SEG_DATA_BITS];
    assign row[ROW_LSB + SEG_DATA_BITS +: SEG_CHECK_BITS] = row_check_column[CHECK_COLUMN][CHECK_LSB +: SEG_CHECK_BITS];
    assign next_data_column[DATA_COLUMN][DATA_LSB +: SEG_DATA_BITS] = write_row[ROW_LSB +: SEG_DATA_BITS];
    assign next_check_column[CHECK_COLUMN][CHECK_LSB +: SEG_CHECK_BITS] = write_row[ROW_LSB + SEG_DATA_BITS +: SEG_CHECK_BITS];
    assign written_row[ROW_LSB +: SEG_DATA_BITS] = write_data_column[DATA_COLUMN][DATA_LSB +: SEG_DATA_BITS];
    assign written_row[ROW_LSB + SEG_DATA_BITS +: SEG_CHECK_BITS] = write_check_column[CHECK_COLUMN][CHECK_LSB +: SEG_CHECK_BITS];
  end

  // Data columns in the spine
  // The row and write registers hold the complement, since the kit's
  // flip-flops have an inverted output only: the selects in front produce it
  // at no cost, and the loads take the flip-flop output without an inverter.
  for (genvar column = 0; column < DATA_MACROS; column++) begin : data_column
    logic [MACRO_BITS-1:0] row_inverted;
    logic [MACRO_BITS-1:0] write_inverted;
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
      .clk(clk),
      .enable(row_load[column] | reset),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    // Select the bank into the row register
    always_ff @(posedge read_clk) begin
      row_inverted <= ~(row_bank[column] ? bank_data_column[1][column] : bank_data_column[0][column]);
    end

    assign row_data_column[column] = ~row_inverted;

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load | reset),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_inverted <= ~next_data_column[column];
    end

    assign write_data_column[column] = ~write_inverted;
  end

  // Check columns beside the central region
  for (genvar column = 0; column < CHECK_MACROS; column++) begin : check_column
    logic [MACRO_BITS-1:0] row_inverted;
    logic [MACRO_BITS-1:0] write_inverted;
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
      .clk(clk),
      .enable(row_load[DATA_MACROS + column] | reset),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      row_inverted <= ~(row_bank[DATA_MACROS + column] ? bank_check_column[1][column] : bank_check_column[0][column]);
    end

    assign row_check_column[column] = ~row_inverted;

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load | reset),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_inverted <= ~next_check_column[column];
    end

    assign write_check_column[column] = ~write_inverted;
  end

  // Write address
  clock_gate u_address_gate (
    .clk(clk),
    .enable(write_load | reset),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address_held <= write_address;
  end

  // Share each bank's port between row reads and row writes
  // The macro clocks hang on the gated register tree like every other
  // register, so that the macros and the row registers take the same edge.
  // The gate opens on a guess from registers that covers every use of the
  // port, which keeps the issue logic off the gate's early enable pin. The
  // same guess enables the macros, which may therefore read a row that no
  // stage takes.
  for (genvar bank = 0; bank < 2; bank++) begin : bank_port
    assign macro_enable[bank] = port_maybe[bank];
    assign macro_address[bank] = write_enable[bank] ? write_address_held : read_address;

    clock_gate u_macro_gate (
      .clk(clk),
      .enable(port_maybe[bank] | reset),
      .scan_en(scan_en),
      .gated_clk(macro_clk[bank])
    );
  end

  // Bank 0 data macros
  sram_256x128 u_bank0_data0 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[0]),
    .read_data(bank_data_column[0][0])
  );

  sram_256x128 u_bank0_data1 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[1]),
    .read_data(bank_data_column[0][1])
  );

  sram_256x128 u_bank0_data2 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[2]),
    .read_data(bank_data_column[0][2])
  );

  sram_256x128 u_bank0_data3 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[3]),
    .read_data(bank_data_column[0][3])
  );

  sram_256x128 u_bank0_data4 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[4]),
    .read_data(bank_data_column[0][4])
  );

  sram_256x128 u_bank0_data5 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[5]),
    .read_data(bank_data_column[0][5])
  );

  sram_256x128 u_bank0_data6 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[6]),
    .read_data(bank_data_column[0][6])
  );

  sram_256x128 u_bank0_data7 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[7]),
    .read_data(bank_data_column[0][7])
  );

  sram_256x128 u_bank0_data8 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[8]),
    .read_data(bank_data_column[0][8])
  );

  sram_256x128 u_bank0_data9 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[9]),
    .read_data(bank_data_column[0][9])
  );

  sram_256x128 u_bank0_data10 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[10]),
    .read_data(bank_data_column[0][10])
  );

  sram_256x128 u_bank0_data11 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[11]),
    .read_data(bank_data_column[0][11])
  );

  sram_256x128 u_bank0_data12 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[12]),
    .read_data(bank_data_column[0][12])
  );

  sram_256x128 u_bank0_data13 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[13]),
    .read_data(bank_data_column[0][13])
  );

  sram_256x128 u_bank0_data14 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[14]),
    .read_data(bank_data_column[0][14])
  );

  sram_256x128 u_bank0_data15 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_data_column[15]),
    .read_data(bank_data_column[0][15])
  );

  // Bank 0 check macros
  sram_256x128 u_bank0_check0 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_check_column[0]),
    .read_data(bank_check_column[0][0])
  );

  sram_256x128 u_bank0_check1 (
    .clk(macro_clk[0]),
    .enable(macro_enable[0]),
    .write(write_enable[0]),
    .address(macro_address[0]),
    .write_data(write_check_column[1]),
    .read_data(bank_check_column[0][1])
  );

  // Bank 1 data macros
  sram_256x128 u_bank1_data0 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[0]),
    .read_data(bank_data_column[1][0])
  );

  sram_256x128 u_bank1_data1 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[1]),
    .read_data(bank_data_column[1][1])
  );

  sram_256x128 u_bank1_data2 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[2]),
    .read_data(bank_data_column[1][2])
  );

  sram_256x128 u_bank1_data3 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[3]),
    .read_data(bank_data_column[1][3])
  );

  sram_256x128 u_bank1_data4 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[4]),
    .read_data(bank_data_column[1][4])
  );

  sram_256x128 u_bank1_data5 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[5]),
    .read_data(bank_data_column[1][5])
  );

  sram_256x128 u_bank1_data6 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[6]),
    .read_data(bank_data_column[1][6])
  );

  sram_256x128 u_bank1_data7 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[7]),
    .read_data(bank_data_column[1][7])
  );

  sram_256x128 u_bank1_data8 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[8]),
    .read_data(bank_data_column[1][8])
  );

  sram_256x128 u_bank1_data9 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[9]),
    .read_data(bank_data_column[1][9])
  );

  sram_256x128 u_bank1_data10 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[10]),
    .read_data(bank_data_column[1][10])
  );

  sram_256x128 u_bank1_data11 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[11]),
    .read_data(bank_data_column[1][11])
  );

  sram_256x128 u_bank1_data12 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[12]),
    .read_data(bank_data_column[1][12])
  );

  sram_256x128 u_bank1_data13 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[13]),
    .read_data(bank_data_column[1][13])
  );

  sram_256x128 u_bank1_data14 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[14]),
    .read_data(bank_data_column[1][14])
  );

  sram_256x128 u_bank1_data15 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_data_column[15]),
    .read_data(bank_data_column[1][15])
  );

  // Bank 1 check macros
  sram_256x128 u_bank1_check0 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_check_column[0]),
    .read_data(bank_check_column[1][0])
  );

  sram_256x128 u_bank1_check1 (
    .clk(macro_clk[1]),
    .enable(macro_enable[1]),
    .write(write_enable[1]),
    .address(macro_address[1]),
    .write_data(write_check_column[1]),
    .read_data(bank_check_column[1][1])
  );

endmodule
