// Command clocks in the snoop and command-out format.
package command_words;

  localparam logic [15:0] DESELECT = 16'hffff;

  function automatic logic [1:0] select(input int rank);
    return (rank != 0) ? 2'b01 : 2'b10;
  endfunction

  function automatic logic [31:0] act(input int rank, input int bg, input int ba, input logic [17:0] row);
    return {2'b11, row[17:4], select(rank), 3'b111, 3'(bg), 2'(ba), row[3:0], 2'b00};
  endfunction

  function automatic logic [31:0] rd(input int rank, input int bg, input int ba, input int col,
                                     input logic auto_pre);
    return {2'b11, 3'b111, !auto_pre, 1'b1, 7'(col), 2'b00,
            select(rank), 3'b111, 3'(bg), 2'(ba), 1'b1, 5'b11101};
  endfunction

  function automatic logic [31:0] wr(input int rank, input int bg, input int ba, input int col);
    return {2'b11, 3'b111, 1'b1, 1'b1, 7'(col), 2'b00,
            select(rank), 3'b111, 3'(bg), 2'(ba), 1'b1, 5'b01101};
  endfunction

  function automatic logic [15:0] pre_bank(input int rank, input int bg, input int ba);
    return {select(rank), 2'b11, 1'b0, 3'(bg), 2'(ba), 1'b1, 5'b11011};
  endfunction

  function automatic logic [15:0] pre_all(input int rank);
    return {select(rank), 2'b11, 1'b0, 3'b111, 2'b11, 1'b0, 5'b11011};
  endfunction

  function automatic logic [15:0] pre_same(input int rank, input int ba);
    return {select(rank), 2'b11, 1'b1, 3'b111, 2'(ba), 1'b1, 5'b11011};
  endfunction

  function automatic logic [15:0] ref_all(input int rank);
    return {select(rank), 3'b111, 3'b111, 2'b11, 1'b0, 5'b10011};
  endfunction

  function automatic logic [15:0] ref_same(input int rank, input int ba);
    return {select(rank), 3'b111, 3'b111, 2'(ba), 1'b1, 5'b10011};
  endfunction

  function automatic logic [63:0] descriptor(input int rank, input int bg, input int ba,
                                             input logic [17:0] row, input int col, input int bursts);
    return {29'b0, 4'(bursts - 1), 7'(col), 1'(rank), 2'(ba), 3'(bg), row};
  endfunction

endpackage
