// Extended Hamming (39,32) decoder for one read beat, two register stages.
module ndp_secded_dec (
  input  logic        clk,
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming position of data bit index: positions from 3 up that are not powers of two
  function automatic int data_position(int index);
    int count;
    count = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] received;
  logic [5:0]  syndrome_q;
  logic        parity_q;
  logic [31:0] received_q;
  logic [31:0] fixed_data;
  logic        single_error;

  // SYNDROME AND PARITY
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 39; position++) begin
      syndrome = syndrome ^ ({6{code[position]}} & 6'(position));
    end
  end

  assign parity = ^code;

  for (genvar index = 0; index < 32; index++) begin : g_received
    localparam int POSITION = data_position(index);
    assign received[index] = code[POSITION];
  end

  always_ff @(posedge clk) begin
    syndrome_q <= syndrome;
    parity_q   <= parity;
    received_q <= received;
  end

  // CORRECTION
  assign single_error = parity_q && (syndrome_q < 6'd39);

  for (genvar index = 0; index < 32; index++) begin : g_data
    localparam int POSITION = data_position(index);
    assign fixed_data[index] = received_q[index] ^ (single_error && (syndrome_q == 6'(POSITION)));
  end

  always_ff @(posedge clk) begin
    data          <= fixed_data;
    corrected     <= single_error;
    uncorrectable <= parity_q ? (syndrome_q >= 6'd39) : (syndrome_q != 6'd0);
  end

endmodule
