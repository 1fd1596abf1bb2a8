// Shift stimulus and bit-by-bit check of one scan chain.
`timescale 1ns / 1ps

module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clock,
  input  logic shifting,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   length,       // flops in the chain, from the stitching report
  output int   errors
);

  localparam int SHOWN_ERRORS = 8;

  int shifts;                // rising edges taken while shifting
  int last_shift;
  int filled_at;             // first shift after which scan_out was known
  int checked;
  bit stream [];             // stream[k] is the bit that shift k takes in
  bit [30:0] lfsr;

  // STREAM
  // Zeros for one chain length, ones for one length, then a pseudo-random
  // stream for two lengths. Every bit of the first three parts leaves the
  // chain before shifting stops.
  initial begin
    if (!$value$plusargs($sformatf("chain_%0d_length=%%d", INDEX), length) || length < 1) begin
      $fatal(1, "chain %0d: no length given (+chain_%0d_length=N)", INDEX, INDEX);
    end
    last_shift = 4 * length;
    stream = new[last_shift + 2];
    lfsr = 31'h5A5A_0001 ^ (31'(INDEX + 1) << 7);
    for (int shift = 1; shift <= last_shift + 1; shift++) begin
      if (shift <= length) begin
        stream[shift] = 1'b0;
      end else if (shift <= 2 * length) begin
        stream[shift] = 1'b1;
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        stream[shift] = lfsr[0];
      end
    end
    shifts = 0;
    filled_at = 0;
    checked = 0;
    errors = 0;
    done = 1'b0;
    scan_in = stream[1];
  end

  // Every scan flop drives its successor from QN, so flop n holds the bit
  // taken in n - 1 shifts ago, inverted when n is odd. It is unknown until
  // the stream has reached it, because the run starts from an unknown state.
  function automatic logic expected_at(int position);
    int shift = shifts - position + 1;
    if (shift < 1) return 1'bx;
    return stream[shift] ^ position[0];
  endfunction

  function automatic void report_error(string what, logic expected, logic seen);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("chain %0d: shift %0d: %s is %b, expected %b", INDEX, shifts, what, seen, expected);
    end
  endfunction

  // SHIFT COUNT
  always @(posedge clock) begin
    if (shifting && !done) shifts <= shifts + 1;
  end

  // CHECK AND DRIVE
  // scan_out is taken half a cycle after each rising edge, and the next
  // stream bit is applied at the same time.
  always @(negedge clock) begin
    if (shifting && !done && shifts > 0) begin
      if (filled_at == 0 && scan_out !== 1'bx) filled_at = shifts;
      if (scan_out !== expected_at(length)) report_error("scan_out", expected_at(length), scan_out);
      if (shifts >= length) checked++;
      if (shifts == last_shift) begin
        done <= 1'b1;
        $display("chain %0d: %0d flops, %s, scan_out known from shift %0d, %0d bits checked, %0d errors",
                 INDEX, length, length % 2 ? "inverting" : "not inverting", filled_at, checked, errors);
      end else begin
        scan_in <= stream[shifts + 1];
      end
    end
  end

  // A flop that the stitching report names, seen from the bench
  task automatic check_flop(int position, logic seen, string name);
    if (shifting && !done && seen !== expected_at(position)) begin
      report_error($sformatf("flop %0d (%s)", position, name), expected_at(position), seen);
    end
  endtask

endmodule
