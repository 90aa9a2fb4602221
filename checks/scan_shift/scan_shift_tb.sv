// Shift test of every scan chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int SHOWN = 5;

  logic         clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ahb_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          page_ready, cluster_valid, cluster_kind, cluster_last, cluster_end, cluster_error;
  wire  [255:0] cluster_data;
  wire  [3:0]   cluster_tag;
  wire  [2:0]   cluster_count;
  wire          ahb_hreadyout, ahb_hresp, irq;
  wire  [31:0]  ahb_hrdata;

  // Both clock ports run from the tester's shift clock, and the resets stay released.
  honeyeater_gpd dut (
    .clk_core(clk), .rst_core_n(rst_core_n), .clk_ahb(clk), .rst_ahb_n(rst_ahb_n),
    .page_valid(1'b0), .page_ready(page_ready), .page_data(256'd0), .page_tag(4'd0), .page_last(1'b0),
    .cluster_valid(cluster_valid), .cluster_ready(1'b1), .cluster_data(cluster_data),
    .cluster_tag(cluster_tag), .cluster_kind(cluster_kind), .cluster_count(cluster_count),
    .cluster_last(cluster_last), .cluster_end(cluster_end), .cluster_error(cluster_error),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'b00), .ahb_hwrite(1'b0), .ahb_hsize(3'b010),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp), .irq(irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Stimulus
  // Alternating bits fill the longest chain once, then one 1 in zeros fills it again.
  // Alternating bits alone look right on a chain one flop short, whose inversion flips
  // as well. The 1 sits two bits later on each chain, so that swapped chains show too.
  int longest;
  int cycles;

  function automatic bit stream(int chain, int position);
    if (position < longest)
      return bit'((position + chain) % 2);
    return position == longest + 2 * chain;
  endfunction

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int failed;
  string failing;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    cycles = 3 * longest;

    // Shift
    // Inputs change after the falling edge and outputs are strobed just before the rising
    // edge. Before edge t a chain of length L shows the bit sent in at edge t - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle);
      #(0.4 * PERIOD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - CHAIN_LENGTH[chain];
        if (CHAIN_LENGTH[chain] == 0 || position < 0 || position >= 2 * longest) continue;
        expected = stream(chain, position) ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN)
            $display("chain %0d: bit %0d of the pattern left as %b after %0d shifts, expected %b",
                     chain, position, scan_out[chain], cycle, expected);
        end
      end
      #(0.1 * PERIOD) clk = 1'b1;
      #(0.5 * PERIOD) clk = 1'b0;
    end

    // Summary
    $display("%5s  %6s  %7s  %8s  %10s", "chain", "length", "inverts", "compared", "mismatches");
    failed = 0;
    failing = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7s  %8d  %10d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "yes" : "no",
               compared[chain], mismatches[chain]);
      if (CHAIN_LENGTH[chain] == 0 || mismatches[chain] != 0 || compared[chain] != 2 * longest) begin
        failed++;
        failing = {failing, $sformatf(" %0d", chain)};
      end
    end
    if (failed != 0)
      $error("SHIFT FAIL %0d of %0d chains:%s", failed, CHAINS, failing);
    else
      $display("SHIFT PASS %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
