// Unknown values on the control outputs after reset, from an all-X start
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam real AHB_PERIOD = 2.5;
  localparam real AHB_PHASE = 0.31;
  localparam real RESET_LENGTH = 10.0;
  localparam int  CORE_CYCLES = 400;
  localparam int  AHB_CYCLES = 160;
  localparam int  SHOWN = 5;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  wire          page_ready, cluster_valid, cluster_kind, cluster_last, cluster_end, cluster_error;
  wire  [255:0] cluster_data;
  wire  [3:0]   cluster_tag;
  wire  [2:0]   cluster_count;
  wire          ahb_hreadyout, ahb_hresp, irq;
  wire  [31:0]  ahb_hrdata;
  wire  [15:0]  scan_out;

  // Every input at its idle value: no page, the culling unit ready, the bus IDLE.
  honeyeater_gpd dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ahb(clk_ahb), .rst_ahb_n(rst_ahb_n),
    .page_valid(1'b0), .page_ready(page_ready), .page_data(256'd0), .page_tag(4'd0), .page_last(1'b0),
    .cluster_valid(cluster_valid), .cluster_ready(1'b1), .cluster_data(cluster_data),
    .cluster_tag(cluster_tag), .cluster_kind(cluster_kind), .cluster_count(cluster_count),
    .cluster_last(cluster_last), .cluster_end(cluster_end), .cluster_error(cluster_error),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp), .irq(irq),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Clocks
  // clk_ahb is offset so that no edge of the two clocks falls on the same instant.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(AHB_PHASE);
    forever #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;
  end

  // Resets
  // Both are asserted from time zero with the clocks running, and released together away
  // from any clock edge.
  initial begin
    #(RESET_LENGTH + 0.1);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
  end

  // Output checks
  // Each output is strobed at every falling edge of its own clock from the release on,
  // when the netlist has settled after the rising edge.
  wire [8:0] core_outputs = {page_ready, cluster_valid, cluster_last, cluster_end, cluster_error,
                             cluster_kind, cluster_count};
  wire [2:0] ahb_outputs = {ahb_hreadyout, ahb_hresp, irq};
  string core_names [9] = '{"page_ready", "cluster_valid", "cluster_last", "cluster_end", "cluster_error",
                            "cluster_kind", "cluster_count[2]", "cluster_count[1]", "cluster_count[0]"};
  string ahb_names [3] = '{"ahb_hreadyout", "ahb_hresp", "irq"};

  int core_unknown [9];
  int ahb_unknown [3];
  int core_checked;
  int ahb_checked;
  bit released;
  int shown;

  always @(negedge clk_core) if (released && core_checked < CORE_CYCLES) begin
    core_checked++;
    for (int bit_index = 0; bit_index < 9; bit_index++)
      if ($isunknown(core_outputs[8 - bit_index])) begin
        core_unknown[bit_index]++;
        if (shown++ < SHOWN)
          $display("%0.3f ns: %s is %b in clk_core cycle %0d after reset", $realtime, core_names[bit_index],
                   core_outputs[8 - bit_index], core_checked);
      end
  end

  always @(negedge clk_ahb) if (released && ahb_checked < AHB_CYCLES) begin
    ahb_checked++;
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if ($isunknown(ahb_outputs[2 - bit_index])) begin
        ahb_unknown[bit_index]++;
        if (shown++ < SHOWN)
          $display("%0.3f ns: %s is %b in clk_ahb cycle %0d after reset", $realtime, ahb_names[bit_index],
                   ahb_outputs[2 - bit_index], ahb_checked);
      end
  end

  initial begin
    int failed;
    wait (rst_core_n && rst_ahb_n);
    released = 1'b1;
    wait (core_checked == CORE_CYCLES && ahb_checked == AHB_CYCLES);
    #1;

    // Summary
    failed = 0;
    $display("%16s  %8s  %7s", "output", "cycles", "unknown");
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      $display("%16s  %8d  %7d", core_names[bit_index], core_checked, core_unknown[bit_index]);
      failed += core_unknown[bit_index] != 0;
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      $display("%16s  %8d  %7d", ahb_names[bit_index], ahb_checked, ahb_unknown[bit_index]);
      failed += ahb_unknown[bit_index] != 0;
    end
    if (failed != 0)
      $error("XPROP FAIL %0d of 12 control outputs unknown after reset", failed);
    else
      $display("XPROP PASS 12 control outputs known for %0d clk_core and %0d clk_ahb cycles",
               core_checked, ahb_checked);
    $finish;
  end

endmodule
