// AXI4 read memory of one read port for the isolation bench: bursts in order, after a latency, from the image
module sge_iso_read_port #(
  parameter int PORT = 0,
  parameter logic [39:0] IMAGE_BASE = 40'h0,
  parameter int IMAGE_BEATS = 1,
  parameter string IMAGE_FILE = ""
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           latency,
  input  bit           isolated,
  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [6:0]  id;
    logic [39:0] address;
    int          length;
    longint      due;
  } burst_t;

  logic [255:0] image [IMAGE_BEATS];
  burst_t       bursts [$];
  longint       cycle;
  int           beat;
  logic [62:0]  held_ar;
  bit           ar_waiting;

  // Figures for the bench
  int           failures;
  int           outstanding;
  int           beats_returned;
  int           beats_dropped;

  // Inputs of the design are known from time 0
  initial begin
    $readmemh(IMAGE_FILE, image);
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    failures = 0;
    beats_returned = 0;
    beats_dropped = 0;
    outstanding = 0;
  end

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("ISO FAIL read port %0d, cycle %0d: %s", PORT, cycle, text);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts.delete();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= 2'b00;
      rlast <= 1'b0;
      beat = 0;
      cycle = 0;
      ar_waiting = 1'b0;
      outstanding = 0;
    end else begin
      cycle++;

      // AR: the request holds until it is taken
      if (ar_waiting && !(arvalid && held_ar == {arid, araddr, arlen, arsize, arburst})) begin
        fail("AR changed or dropped before arready");
      end
      ar_waiting = arvalid && !arready;
      held_ar = {arid, araddr, arlen, arsize, arburst};

      if (arvalid && arready) begin
        if (arsize != 3'd5 || arburst != 2'd1 || araddr[4:0] != 5'd0) begin
          fail($sformatf("AR of size %0d, burst %0d at %h", arsize, arburst, araddr));
        end
        if (araddr < IMAGE_BASE || araddr + 40'(32 * (int'(arlen) + 1)) > IMAGE_BASE + 40'(32 * IMAGE_BEATS)) begin
          fail($sformatf("AR at %h outside the image", araddr));
        end
        bursts.push_back('{id: arid, address: araddr, length: int'(arlen) + 1,
                           due: cycle + longint'(latency) + longint'($urandom_range(0, 16))});
      end
      arready <= ($urandom_range(0, 99) < 75);

      // R: one beat at a time, held until taken; while isolated the top takes and drops them
      if (rvalid && rready) begin
        beats_returned++;
        if (isolated) begin
          beats_dropped++;
        end
        beat++;
        if (rlast) begin
          bursts.pop_front();
          beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (bursts.size() != 0 && bursts[0].due <= cycle && $urandom_range(0, 99) < 85) begin
          rvalid <= 1'b1;
          rid <= bursts[0].id;
          rdata <= image[(bursts[0].address - IMAGE_BASE) / 32 + beat];
          rresp <= 2'b00;
          rlast <= beat == bursts[0].length - 1;
        end else begin
          rvalid <= 1'b0;
        end
      end

      outstanding = bursts.size();
    end
  end

endmodule
