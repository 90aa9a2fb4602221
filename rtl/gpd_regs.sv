// Registers and clock crossings, AHB side and core side
module gpd_regs (
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        ctrl_enable,
  output logic        ctrl_configured,

  input  logic        input_beat,
  input  logic        input_stall,
  input  logic        output_beat,
  input  logic        output_stall,
  input  logic        output_cluster,
  input  logic        output_page,
  input  logic        output_error,
  input  logic        event_malformed,
  input  logic        event_index_range,
  input  logic        event_no_slot,
  input  logic        event_duplicate_tag,
  input  logic        event_page_overflow,
  input  logic        event_framing
);

  // Crossing signals
  logic         ctrl_request;
  logic         ctrl_value;
  logic         ctrl_ack;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [223:0] snapshot_counters;
  logic [5:0]   event_toggles;
  logic [5:0]   event_returns;

  gpd_regs_ahb u_ahb (
    .clk              (clk_ahb),
    .rst_n            (rst_ahb_n),
    .rst_core_n       (rst_core_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .ctrl_request     (ctrl_request),
    .ctrl_value       (ctrl_value),
    .ctrl_ack         (ctrl_ack),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_counters(snapshot_counters),
    .event_toggles    (event_toggles),
    .event_returns    (event_returns)
  );

  gpd_regs_core u_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .rst_ahb_n          (rst_ahb_n),
    .test_enable        (test_enable),
    .input_beat         (input_beat),
    .input_stall        (input_stall),
    .output_beat        (output_beat),
    .output_stall       (output_stall),
    .output_cluster     (output_cluster),
    .output_page        (output_page),
    .output_error       (output_error),
    .event_malformed    (event_malformed),
    .event_index_range  (event_index_range),
    .event_no_slot      (event_no_slot),
    .event_duplicate_tag(event_duplicate_tag),
    .event_page_overflow(event_page_overflow),
    .event_framing      (event_framing),
    .ctrl_enable        (ctrl_enable),
    .ctrl_configured    (ctrl_configured),
    .ctrl_request       (ctrl_request),
    .ctrl_value         (ctrl_value),
    .ctrl_ack           (ctrl_ack),
    .snapshot_request   (snapshot_request),
    .snapshot_ack       (snapshot_ack),
    .snapshot_counters  (snapshot_counters),
    .event_toggles      (event_toggles),
    .event_returns      (event_returns)
  );

endmodule
