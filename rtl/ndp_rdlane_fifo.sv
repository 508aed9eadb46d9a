// Read lane capture register and eight-word asynchronous FIFO from rclk to core_clk.
module ndp_rdlane_fifo #(
  parameter int WIDTH = 156
) (
  input  logic             rclk,
  input  logic             wr_rst_n,        // rclk domain reset, synchronized
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  input  logic             test_enable,     // opens every entry's clock gate in test

  input  logic             core_clk,
  input  logic             rd_hold,         // holds the read pointer at 0
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int DEPTH = 8;
  localparam int ADDR  = 3;
  localparam int PTR   = ADDR + 1;

  // CAPTURE REGISTER
  // Kept free of logic in front, so that only the hold delay lies between the pins and it.
  logic [WIDTH-1:0] capture_data_q;
  logic             capture_valid_q;

  always_ff @(posedge rclk) begin
    capture_data_q  <= wr_data;
    capture_valid_q <= wr_valid;
  end

  // WRITE SIDE
  logic [DEPTH-1:0][WIDTH-1:0] storage_q;
  logic [PTR-1:0]   write_bin_q;
  logic [PTR-1:0]   write_bin_next;
  logic [PTR-1:0]   write_gray_q;
  logic [DEPTH-1:0] write_select_q;   // one-hot copy of the write address
  logic             write_enable;

  assign write_enable   = capture_valid_q && wr_rst_n;
  assign write_bin_next = write_bin_q + 1'b1;

  always_ff @(posedge rclk) begin
    if (!wr_rst_n) begin
      write_bin_q    <= '0;
      write_gray_q   <= '0;
      write_select_q <= DEPTH'(1);
    end else if (write_enable) begin
      write_bin_q    <= write_bin_next;
      write_gray_q   <= write_bin_next ^ (write_bin_next >> 1);
      write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
    end
  end

  // Each entry is clocked through its own gate, open only in the cycle that writes it. The one-hot
  // select keeps the decode off the gate enables. The entry is written in reset too, which the
  // cleared pointer hides, so that the reset stays off the enables.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    assign write = capture_valid_q && write_select_q[entry];

    ndp_clk_gate u_gate (
      .clk         (rclk),
      .enable      (write),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= capture_data_q;
    end

    assign storage_q[entry] = word_q;
  end

  // POINTER CROSSING
  logic [PTR-1:0] write_gray_sync;

  ndp_sync #(
    .WIDTH (PTR)
  ) u_write_ptr_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  // READ SIDE
  // An entry is read only after the synchronized write pointer has passed it.
  // rd_hold comes from wr_rst_n through a synchronizer of its own. The write
  // pointer clears one rclk edge after wr_rst_n falls, so the hold arrives no
  // later than the cleared pointer and no stale entry is read.
  logic [PTR-1:0]   read_bin_q;
  logic [PTR-1:0]   read_gray;
  logic [DEPTH-1:0] read_select_q;    // one-hot copy of the read address
  logic             read_enable;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] read_data_q;
  logic             read_valid_q;

  assign read_gray   = read_bin_q ^ (read_bin_q >> 1);
  assign read_enable = !rd_hold && (read_gray != write_gray_sync);

  always_ff @(posedge core_clk) begin
    if (rd_hold) begin
      read_bin_q    <= '0;
      read_select_q <= DEPTH'(1);
    end else if (read_enable) begin
      read_bin_q    <= read_bin_q + 1'b1;
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | ({WIDTH{read_select_q[entry]}} & storage_q[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_data_q <= read_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_hold) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
    end
  end

  assign rd_data  = read_data_q;
  assign rd_valid = read_valid_q;

endmodule
