// Port trace of honeyeater_gpd for the lock-step comparison, bound into the top
`timescale 1ns / 1ps

module gpd_lockstep_logger (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         clk_ahb,
  input logic         rst_ahb_n,
  input logic         page_valid,
  input logic         page_ready,
  input logic [255:0] page_data,
  input logic [3:0]   page_tag,
  input logic         page_last,
  input logic         cluster_valid,
  input logic         cluster_ready,
  input logic [255:0] cluster_data,
  input logic [3:0]   cluster_tag,
  input logic         cluster_kind,
  input logic [2:0]   cluster_count,
  input logic         cluster_last,
  input logic         cluster_end,
  input logic         cluster_error,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hresp,
  input logic         irq,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int trace = 0;
  longint core_edge = 0;
  longint ahb_edge = 0;

  // Trace only when asked, so the logger is harmless in other builds
  initial begin
    string path;
    if ($value$plusargs("lockstep_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $fatal(1, "lockstep: cannot write %s", path);
      $fdisplay(trace, "signals core rst_core_n page_valid page_ready page_data page_tag page_last cluster_valid cluster_ready cluster_data cluster_tag cluster_kind cluster_count cluster_last cluster_end cluster_error scan_en scan_mode scan_in scan_out");
      $fdisplay(trace, "signals ahb rst_ahb_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp irq");
    end
  end

  // Values as the rising edge finds them, since the design's own updates at that edge
  // are nonblocking. Times print with %t in picoseconds, because arithmetic on
  // $realtime came back in whole nanoseconds in this simulator.
  always @(posedge clk_core) begin
    core_edge++;
    if (trace != 0)
      $fdisplay(trace, "core %0d %0t %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                core_edge, $realtime,
                rst_core_n, page_valid, page_ready, page_data, page_tag, page_last,
                cluster_valid, cluster_ready, cluster_data, cluster_tag, cluster_kind, cluster_count,
                cluster_last, cluster_end, cluster_error, scan_en, scan_mode, scan_in, scan_out);
  end

  always @(posedge clk_ahb) begin
    ahb_edge++;
    if (trace != 0)
      $fdisplay(trace, "ahb %0d %0t %h %h %h %h %h %h %h %h %h %h %h %h",
                ahb_edge, $realtime,
                rst_ahb_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
                ahb_hreadyout, ahb_hrdata, ahb_hresp, irq);
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "end %0d %0d %0t", core_edge, ahb_edge, $realtime);
      $fclose(trace);
    end
  end

endmodule

bind honeyeater_gpd gpd_lockstep_logger u_lockstep_logger (
  .clk_core, .rst_core_n, .clk_ahb, .rst_ahb_n,
  .page_valid, .page_ready, .page_data, .page_tag, .page_last,
  .cluster_valid, .cluster_ready, .cluster_data, .cluster_tag, .cluster_kind, .cluster_count,
  .cluster_last, .cluster_end, .cluster_error,
  .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
  .ahb_hreadyout, .ahb_hrdata, .ahb_hresp, .irq,
  .scan_en, .scan_mode, .scan_in, .scan_out
);
