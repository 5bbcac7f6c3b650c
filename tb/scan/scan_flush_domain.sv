// Shift-mode flush of the scan chains of one clock
// The chain lengths come from a chain list (+chains=FILE, or the plusarg that LIST names), in the order of its lines
// for this clock. Each chain takes random bits; every bit must leave the chain after as many clocks as the chain has
// members, inverted once for each member, since the scan flops and the reset flops have QN alone. PREFIX goes ahead
// of the chain names in the messages, for a list that an instance's chains share.
module scan_flush_domain #(
  parameter string CLOCK = "clk",
  parameter string LIST = "chains",
  parameter string PREFIX = "",
  parameter int CHAINS = 1,
  parameter int EXTRA = 256
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failed_chains
);

  localparam int MAX_LENGTH = 4096;

  int length [CHAINS];
  string port [CHAINS];
  int longest;
  int cycle;
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];

  // Chain lengths
  initial begin
    string path;
    string clock_name;
    string in_name;
    string out_name;
    int fd;
    int count;
    int chain;

    if (!$value$plusargs({LIST, "=%s"}, path)) begin
      $fatal(1, "no +%s=FILE", LIST);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot read %s", path);
    end

    chain = 0;
    longest = 0;
    while ($fscanf(fd, "%s %s %s %d\n", clock_name, in_name, out_name, count) == 4) begin
      if (clock_name == CLOCK) begin
        if (chain >= CHAINS) begin
          $fatal(1, "%s has more than %0d chains", CLOCK, CHAINS);
        end
        if (count > MAX_LENGTH) begin
          $fatal(1, "chain %s has %0d flops, more than %0d", in_name, count, MAX_LENGTH);
        end
        // The bench connects the chains by position, so a bus bit must be on the line of its own index.
        if (in_name[in_name.len() - 1] == "]") begin
          int open;
          open = in_name.len() - 1;
          while (open > 0 && in_name[open] != "[") begin
            open--;
          end
          if (in_name.substr(open + 1, in_name.len() - 2).atoi() != chain) begin
            $fatal(1, "%s lists %s as %s chain %0d", path, in_name, CLOCK, chain);
          end
        end
        length[chain] = count;
        port[chain] = {PREFIX, in_name};
        longest = count > longest ? count : longest;
        chain++;
      end
    end
    $fclose(fd);
    if (chain != CHAINS) begin
      $fatal(1, "%s has %0d chains in %s, not %0d", CLOCK, chain, path, CHAINS);
    end

    // Bits 0 and 1 are fixed, so every member of a chain that passes has held both values.
    foreach (pattern[k, t]) begin
      pattern[k][t] = 1'($urandom);
    end
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k][0] = 1'b0;
      pattern[k][1] = 1'b1;
    end
  end

  // Shift
  // Bit t enters at the rising edge of cycle t. After edge c the last flop holds bit c - length + 1.
  // Inputs change and outputs are read at the falling edge.
  initial begin
    scan_in = '0;
    done = 1'b0;
    failed_chains = 0;
    cycle = 0;
    foreach (errors[k]) begin
      errors[k] = 0;
      checked[k] = 0;
    end

    wait (start);
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end

    while (cycle < longest + EXTRA - 1) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int first;
        first = cycle - length[k] + 1;
        if (first >= 0 && first < EXTRA) begin
          logic expected;
          expected = pattern[k][first] ^ logic'(length[k] % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("%s chain %s: bit %0d came out %b after %0d clocks, expected %b", CLOCK, port[k], first,
                       scan_out[k], length[k], expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern[k][cycle + 1];
      end
      cycle++;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] == EXTRA) begin
        $display("%s chain %s: %0d members, %0d bits out as shifted in: PASS", CLOCK, port[k], length[k], checked[k]);
      end else begin
        $display("%s chain %s: %0d members, %0d of %0d bits wrong: FAIL", CLOCK, port[k], length[k], errors[k],
                 checked[k]);
        failed_chains++;
      end
    end
    done = 1'b1;
  end

endmodule
