// Isolation clamps on every slice output that reaches the top: one AND2 kit cell a bit, clamp value 0.
module sge_iso_clamp
  import sge_pkg::*;
(
  // Clamp enable (active low, from a VDD_AO register) and scan mode
  input  logic iso_n,
  input  logic scan_mode,

  // Slice 0, from the slice
  input  logic         s0_arvalid,
  input  logic [6:0]   s0_arid,
  input  logic [39:0]  s0_araddr,
  input  logic [7:0]   s0_arlen,
  input  logic [2:0]   s0_arsize,
  input  logic [1:0]   s0_arburst,
  input  logic [3:0]   s0_arcache,
  input  logic [2:0]   s0_arprot,
  input  logic         s0_rready,
  input  logic         s0_busy,
  input  logic         s0_chain_busy,
  input  logic [15:0]  s0_scan_out,

  // Slice 0, clamped
  output logic         s0_arvalid_clamped,
  output logic [6:0]   s0_arid_clamped,
  output logic [39:0]  s0_araddr_clamped,
  output logic [7:0]   s0_arlen_clamped,
  output logic [2:0]   s0_arsize_clamped,
  output logic [1:0]   s0_arburst_clamped,
  output logic [3:0]   s0_arcache_clamped,
  output logic [2:0]   s0_arprot_clamped,
  output logic         s0_rready_clamped,
  output logic         s0_busy_clamped,
  output logic         s0_chain_busy_clamped,
  output logic [15:0]  s0_scan_out_clamped,

  // Slice 1, from the slice
  input  logic         s1_arvalid,
  input  logic [6:0]   s1_arid,
  input  logic [39:0]  s1_araddr,
  input  logic [7:0]   s1_arlen,
  input  logic [2:0]   s1_arsize,
  input  logic [1:0]   s1_arburst,
  input  logic [3:0]   s1_arcache,
  input  logic [2:0]   s1_arprot,
  input  logic         s1_rready,
  input  logic         s1_busy,
  input  logic         s1_chain_busy,
  input  logic [15:0]  s1_scan_out,
  input  logic         s1_wk_in_ready,
  input  logic         s1_rs_out_valid,
  input  logic [RESULT_W-1:0] s1_rs_out_data,

  // Slice 1, clamped
  output logic         s1_arvalid_clamped,
  output logic [6:0]   s1_arid_clamped,
  output logic [39:0]  s1_araddr_clamped,
  output logic [7:0]   s1_arlen_clamped,
  output logic [2:0]   s1_arsize_clamped,
  output logic [1:0]   s1_arburst_clamped,
  output logic [3:0]   s1_arcache_clamped,
  output logic [2:0]   s1_arprot_clamped,
  output logic         s1_rready_clamped,
  output logic         s1_busy_clamped,
  output logic         s1_chain_busy_clamped,
  output logic [15:0]  s1_scan_out_clamped,
  output logic         s1_wk_in_ready_clamped,
  output logic         s1_rs_out_valid_clamped,
  output logic [RESULT_W-1:0] s1_rs_out_data_clamped,

  // Slice 2, from the slice
  input  logic         s2_arvalid,
  input  logic [6:0]   s2_arid,
  input  logic [39:0]  s2_araddr,
  input  logic [7:0]   s2_arlen,
  input  logic [2:0]   s2_arsize,
  input  logic [1:0]   s2_arburst,
  input  logic [3:0]   s2_arcache,
  input  logic [2:0]   s2_arprot,
  input  logic         s2_rready,
  input  logic         s2_busy,
  input  logic         s2_chain_busy,
  input  logic [15:0]  s2_scan_out,
  input  logic         s2_wk_in_ready,
  input  logic         s2_rs_out_valid,
  input  logic [RESULT_W-1:0] s2_rs_out_data,

  // Slice 2, clamped
  output logic         s2_arvalid_clamped,
  output logic [6:0]   s2_arid_clamped,
  output logic [39:0]  s2_araddr_clamped,
  output logic [7:0]   s2_arlen_clamped,
  output logic [2:0]   s2_arsize_clamped,
  output logic [1:0]   s2_arburst_clamped,
  output logic [3:0]   s2_arcache_clamped,
  output logic [2:0]   s2_arprot_clamped,
  output logic         s2_rready_clamped,
  output logic         s2_busy_clamped,
  output logic         s2_chain_busy_clamped,
  output logic [15:0]  s2_scan_out_clamped,
  output logic         s2_wk_in_ready_clamped,
  output logic         s2_rs_out_valid_clamped,
  output logic [RESULT_W-1:0] s2_rs_out_data_clamped,

  // Slice 3, from the slice
  input  logic         s3_arvalid,
  input  logic [6:0]   s3_arid,
  input  logic [39:0]  s3_araddr,
  input  logic [7:0]   s3_arlen,
  input  logic [2:0]   s3_arsize,
  input  logic [1:0]   s3_arburst,
  input  logic [3:0]   s3_arcache,
  input  logic [2:0]   s3_arprot,
  input  logic         s3_rready,
  input  logic         s3_busy,
  input  logic         s3_chain_busy,
  input  logic [15:0]  s3_scan_out,

  // Slice 3, clamped
  output logic         s3_arvalid_clamped,
  output logic [6:0]   s3_arid_clamped,
  output logic [39:0]  s3_araddr_clamped,
  output logic [7:0]   s3_arlen_clamped,
  output logic [2:0]   s3_arsize_clamped,
  output logic [1:0]   s3_arburst_clamped,
  output logic [3:0]   s3_arcache_clamped,
  output logic [2:0]   s3_arprot_clamped,
  output logic         s3_rready_clamped,
  output logic         s3_busy_clamped,
  output logic         s3_chain_busy_clamped,
  output logic [15:0]  s3_scan_out_clamped
);

  // Cell names below the instance u_iso: g_s<N>_<port>[<bit>].u_cell for a bus bit (u_iso/g_s0_araddr[3].u_cell)
  // and u_s<N>_<port> for a single-bit port (u_iso/u_s0_arvalid).

  logic scan_iso_n;

  // Scan outputs stay transparent in shift, whatever the isolation register holds
  assign scan_iso_n = iso_n | scan_mode;

  // Slice 0

  AND2x2_ASAP7_75t_R u_s0_arvalid (
    .A(s0_arvalid),
    .B(iso_n),
    .Y(s0_arvalid_clamped)
  );

  for (genvar i = 0; i < 7; i++) begin : g_s0_arid
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arid[i]),
      .B(iso_n),
      .Y(s0_arid_clamped[i])
    );
  end

  for (genvar i = 0; i < 40; i++) begin : g_s0_araddr
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_araddr[i]),
      .B(iso_n),
      .Y(s0_araddr_clamped[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_s0_arlen
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arlen[i]),
      .B(iso_n),
      .Y(s0_arlen_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s0_arsize
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arsize[i]),
      .B(iso_n),
      .Y(s0_arsize_clamped[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_s0_arburst
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arburst[i]),
      .B(iso_n),
      .Y(s0_arburst_clamped[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_s0_arcache
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arcache[i]),
      .B(iso_n),
      .Y(s0_arcache_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s0_arprot
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_arprot[i]),
      .B(iso_n),
      .Y(s0_arprot_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s0_rready (
    .A(s0_rready),
    .B(iso_n),
    .Y(s0_rready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s0_busy (
    .A(s0_busy),
    .B(iso_n),
    .Y(s0_busy_clamped)
  );

  AND2x2_ASAP7_75t_R u_s0_chain_busy (
    .A(s0_chain_busy),
    .B(iso_n),
    .Y(s0_chain_busy_clamped)
  );

  for (genvar i = 0; i < 16; i++) begin : g_s0_scan_out
    AND2x2_ASAP7_75t_R u_cell (
      .A(s0_scan_out[i]),
      .B(scan_iso_n),
      .Y(s0_scan_out_clamped[i])
    );
  end

  // Slice 1

  AND2x2_ASAP7_75t_R u_s1_arvalid (
    .A(s1_arvalid),
    .B(iso_n),
    .Y(s1_arvalid_clamped)
  );

  for (genvar i = 0; i < 7; i++) begin : g_s1_arid
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arid[i]),
      .B(iso_n),
      .Y(s1_arid_clamped[i])
    );
  end

  for (genvar i = 0; i < 40; i++) begin : g_s1_araddr
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_araddr[i]),
      .B(iso_n),
      .Y(s1_araddr_clamped[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_s1_arlen
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arlen[i]),
      .B(iso_n),
      .Y(s1_arlen_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s1_arsize
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arsize[i]),
      .B(iso_n),
      .Y(s1_arsize_clamped[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_s1_arburst
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arburst[i]),
      .B(iso_n),
      .Y(s1_arburst_clamped[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_s1_arcache
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arcache[i]),
      .B(iso_n),
      .Y(s1_arcache_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s1_arprot
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_arprot[i]),
      .B(iso_n),
      .Y(s1_arprot_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s1_rready (
    .A(s1_rready),
    .B(iso_n),
    .Y(s1_rready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s1_busy (
    .A(s1_busy),
    .B(iso_n),
    .Y(s1_busy_clamped)
  );

  AND2x2_ASAP7_75t_R u_s1_chain_busy (
    .A(s1_chain_busy),
    .B(iso_n),
    .Y(s1_chain_busy_clamped)
  );

  for (genvar i = 0; i < 16; i++) begin : g_s1_scan_out
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_scan_out[i]),
      .B(scan_iso_n),
      .Y(s1_scan_out_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s1_wk_in_ready (
    .A(s1_wk_in_ready),
    .B(iso_n),
    .Y(s1_wk_in_ready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s1_rs_out_valid (
    .A(s1_rs_out_valid),
    .B(iso_n),
    .Y(s1_rs_out_valid_clamped)
  );

  for (genvar i = 0; i < RESULT_W; i++) begin : g_s1_rs_out_data
    AND2x2_ASAP7_75t_R u_cell (
      .A(s1_rs_out_data[i]),
      .B(iso_n),
      .Y(s1_rs_out_data_clamped[i])
    );
  end

  // Slice 2

  AND2x2_ASAP7_75t_R u_s2_arvalid (
    .A(s2_arvalid),
    .B(iso_n),
    .Y(s2_arvalid_clamped)
  );

  for (genvar i = 0; i < 7; i++) begin : g_s2_arid
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arid[i]),
      .B(iso_n),
      .Y(s2_arid_clamped[i])
    );
  end

  for (genvar i = 0; i < 40; i++) begin : g_s2_araddr
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_araddr[i]),
      .B(iso_n),
      .Y(s2_araddr_clamped[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_s2_arlen
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arlen[i]),
      .B(iso_n),
      .Y(s2_arlen_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s2_arsize
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arsize[i]),
      .B(iso_n),
      .Y(s2_arsize_clamped[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_s2_arburst
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arburst[i]),
      .B(iso_n),
      .Y(s2_arburst_clamped[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_s2_arcache
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arcache[i]),
      .B(iso_n),
      .Y(s2_arcache_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s2_arprot
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_arprot[i]),
      .B(iso_n),
      .Y(s2_arprot_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s2_rready (
    .A(s2_rready),
    .B(iso_n),
    .Y(s2_rready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s2_busy (
    .A(s2_busy),
    .B(iso_n),
    .Y(s2_busy_clamped)
  );

  AND2x2_ASAP7_75t_R u_s2_chain_busy (
    .A(s2_chain_busy),
    .B(iso_n),
    .Y(s2_chain_busy_clamped)
  );

  for (genvar i = 0; i < 16; i++) begin : g_s2_scan_out
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_scan_out[i]),
      .B(scan_iso_n),
      .Y(s2_scan_out_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s2_wk_in_ready (
    .A(s2_wk_in_ready),
    .B(iso_n),
    .Y(s2_wk_in_ready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s2_rs_out_valid (
    .A(s2_rs_out_valid),
    .B(iso_n),
    .Y(s2_rs_out_valid_clamped)
  );

  for (genvar i = 0; i < RESULT_W; i++) begin : g_s2_rs_out_data
    AND2x2_ASAP7_75t_R u_cell (
      .A(s2_rs_out_data[i]),
      .B(iso_n),
      .Y(s2_rs_out_data_clamped[i])
    );
  end

  // Slice 3

  AND2x2_ASAP7_75t_R u_s3_arvalid (
    .A(s3_arvalid),
    .B(iso_n),
    .Y(s3_arvalid_clamped)
  );

  for (genvar i = 0; i < 7; i++) begin : g_s3_arid
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arid[i]),
      .B(iso_n),
      .Y(s3_arid_clamped[i])
    );
  end

  for (genvar i = 0; i < 40; i++) begin : g_s3_araddr
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_araddr[i]),
      .B(iso_n),
      .Y(s3_araddr_clamped[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_s3_arlen
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arlen[i]),
      .B(iso_n),
      .Y(s3_arlen_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s3_arsize
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arsize[i]),
      .B(iso_n),
      .Y(s3_arsize_clamped[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_s3_arburst
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arburst[i]),
      .B(iso_n),
      .Y(s3_arburst_clamped[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_s3_arcache
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arcache[i]),
      .B(iso_n),
      .Y(s3_arcache_clamped[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_s3_arprot
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_arprot[i]),
      .B(iso_n),
      .Y(s3_arprot_clamped[i])
    );
  end

  AND2x2_ASAP7_75t_R u_s3_rready (
    .A(s3_rready),
    .B(iso_n),
    .Y(s3_rready_clamped)
  );

  AND2x2_ASAP7_75t_R u_s3_busy (
    .A(s3_busy),
    .B(iso_n),
    .Y(s3_busy_clamped)
  );

  AND2x2_ASAP7_75t_R u_s3_chain_busy (
    .A(s3_chain_busy),
    .B(iso_n),
    .Y(s3_chain_busy_clamped)
  );

  for (genvar i = 0; i < 16; i++) begin : g_s3_scan_out
    AND2x2_ASAP7_75t_R u_cell (
      .A(s3_scan_out[i]),
      .B(scan_iso_n),
      .Y(s3_scan_out_clamped[i])
    );
  end

endmodule
