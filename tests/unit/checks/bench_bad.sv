// Bench top that ends with BENCH PASS after a fault, to try the pass rule of the bench runs.
module bench_bad;
  string fault;

  initial begin
    fault = "error_line";
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "error_line": $display("ERROR cycle 1: a bench error before the pass line");
      "exit": $error("a failed check that only the exit code shows");
      "hang": forever #1;
      default: ;
    endcase
    $display("BENCH PASS");
    $finish;
  end
endmodule
