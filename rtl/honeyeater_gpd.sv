// Honeyeater-GPD geometry page decoder, flat top level
module honeyeater_gpd #(
  parameter int VERTEX_LANES = 6
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,

  input  logic         page_valid,
  output logic         page_ready,
  input  logic [255:0] page_data,
  input  logic [3:0]   page_tag,
  input  logic         page_last,

  output logic         cluster_valid,
  input  logic         cluster_ready,
  output logic [255:0] cluster_data,
  output logic [3:0]   cluster_tag,
  output logic         cluster_kind,
  output logic [2:0]   cluster_count,
  output logic         cluster_last,
  output logic         cluster_end,
  output logic         cluster_error,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int VERTEX_BUS_WIDTH = 8 + 8 + 56 + 512 + 1 + 3;
  localparam int INDEX_BUS_WIDTH = 1 + 5 + 128 + 3 + 1 + 1 + 1;

  logic rst_core_sync_n;
  logic rst_ahb_sync_n;

  // Page input
  logic page_ready_q;
  logic input_beat;
  logic input_stall;
  logic event_framing;
  logic head_valid;
  logic [255:0] head_data;
  logic [11:0] head_record_widths;
  logic [13:0] head_record_steps;
  logic [5:0] head_address;
  logic head_buffer;
  logic head_page_first;
  logic [3:0] head_tag;
  logic head_segment_end;
  logic head_page_end;
  logic head_write;
  logic [13:0] buffer_beats;
  logic vertex_read_grant;
  logic [255:0] vertex_read_data;
  logic index_read_grant;
  logic index_read_not_last;
  logic index_read_repays;
  logic [255:0] index_read_data;

  // Header parser
  logic [1:0] segment_valid;
  logic [5:0] segment_clusters;
  logic [15:0] vertex_entry_states;
  logic [1:0] vertex_entry_state;
  logic [2:0] vertex_entry_slot;
  logic [8:0] vertex_entry_vertices;
  logic [5:0] vertex_entry_width;
  logic [14:0] vertex_entry_component_widths;
  logic [4:0] vertex_entry_exponent;
  logic [62:0] vertex_entry_origin;
  logic [5:0] vertex_entry_first_beat;
  logic [5:0] vertex_entry_last_beat;
  logic resolve_valid;
  logic [2:0] resolve_entry;
  logic resolve_good;
  logic [2:0] resolve_slot;
  logic [5:0] resolve_last_beat;
  logic [1:0] index_entry_state;
  logic [2:0] index_entry_slot;
  logic [8:0] index_entry_vertices;
  logic [8:0] index_entry_count;
  logic [4:0] index_entry_width;
  logic [5:0] index_entry_first_beat;
  logic [7:0] index_entry_first_bit;
  logic [5:0] index_entry_last_beat;
  logic index_entry_repays;
  logic hold_valid;
  logic [2:0] hold_slot;
  logic alloc_valid;
  logic [2:0] alloc_slot;
  logic [3:0] alloc_tag;
  logic [1:0] alloc_sequence;
  logic alloc_page_end;
  logic alloc_error;
  logic [8:0] alloc_vertices;
  logic [7:0] alloc_triangles;
  logic event_malformed;
  logic event_no_slot;
  logic event_duplicate_tag;
  logic event_page_overflow;

  // Offset network
  logic [1:0] vertex_segment_done;
  logic [1:0] index_segment_done;
  logic [2:0] vertex_entry;
  logic [2:0] index_entry;
  logic vertex_read_valid;
  logic vertex_read_buffer;
  logic [5:0] vertex_read_address;
  logic vertex_forward;
  logic index_read_valid;
  logic index_read_buffer;
  logic [5:0] index_read_address;
  logic vertex_lanes_valid;
  logic [3:0] vertex_lanes_count;
  logic [7:0] vertex_lanes_first;
  logic [2:0] vertex_lanes_slot;
  logic vertex_lanes_done;
  logic [62:0] vertex_lanes_origin;
  logic [VERTEX_LANES*63-1:0] vertex_lanes_data;
  logic index_lanes_valid;
  logic [4:0] index_lanes_count;
  logic index_lanes_first;
  logic index_lanes_done;
  logic [2:0] index_lanes_slot;
  logic [8:0] index_lanes_vertices;
  logic [255:0] index_lanes_data;

  // Vertex bus at launch
  logic [7:0] vertex_valid;
  logic [7:0] vertex_high;
  logic [55:0] vertex_address;
  logic [511:0] vertex_data;
  logic vertex_done;
  logic [2:0] vertex_done_slot;

  // Index bus at launch
  logic index_valid;
  logic [4:0] index_count;
  logic [127:0] index_data;
  logic [2:0] index_slot;
  logic index_first;
  logic index_done;
  logic index_error;
  logic event_index_range;

  // Reorder buffer
  logic [7:0] slot_free;
  logic [15:0] tag_busy;
  logic cluster_valid_q;
  logic output_beat;
  logic output_stall;
  logic output_cluster;
  logic output_page;
  logic output_error;
  logic publish_ending;

  // Registers
  logic ahb_hreadyout_q;
  logic ctrl_enable;
  logic ctrl_configured;

  // Bus at the bank side
  logic [7:0]   field_vertex_valid;
  logic [7:0]   field_vertex_high;
  logic [55:0]  field_vertex_address;
  logic [511:0] field_vertex_data;
  logic         field_vertex_done;
  logic [2:0]   field_vertex_done_slot;
  logic         field_index_valid;
  logic [4:0]   field_index_count;
  logic [127:0] field_index_data;
  logic [2:0]   field_index_slot;
  logic         field_index_first;
  logic         field_index_done;
  logic         field_index_error;

  // Reset synchronizers
  gpd_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
  );

  gpd_reset_sync u_ahb_reset_sync (
    .clk      (clk_ahb),
    .rst_in_n (rst_ahb_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ahb_sync_n)
  );

  // Handshake outputs
  // These leave their flops and are then gated by the raw reset port, so that no
  // transfer completes at the first edge of a reset.
  assign page_ready = page_ready_q & rst_core_n;
  assign cluster_valid = cluster_valid_q & rst_core_n;
  assign ahb_hreadyout = ahb_hreadyout_q & rst_ahb_n;

  // Chains are stitched in the layout flow
  assign scan_out = 16'h0000;

  gpd_page_in u_page_in (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_enable         (scan_en),
    .page_valid          (page_valid),
    .page_data           (page_data),
    .page_tag            (page_tag),
    .page_last           (page_last),
    .page_ready          (page_ready_q),
    .ctrl_enable         (ctrl_enable),
    .ctrl_configured     (ctrl_configured),
    .input_beat          (input_beat),
    .input_stall         (input_stall),
    .event_framing       (event_framing),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_record_widths  (head_record_widths),
    .head_record_steps   (head_record_steps),
    .head_address        (head_address),
    .head_buffer         (head_buffer),
    .head_page_first     (head_page_first),
    .head_tag            (head_tag),
    .head_segment_end    (head_segment_end),
    .head_page_end       (head_page_end),
    .head_write          (head_write),
    .segment_valid       (segment_valid),
    .buffer_beats        (buffer_beats),
    .vertex_read_valid   (vertex_read_valid),
    .vertex_read_buffer  (vertex_read_buffer),
    .vertex_read_address (vertex_read_address),
    .vertex_forward      (vertex_forward),
    .vertex_read_grant   (vertex_read_grant),
    .vertex_read_data    (vertex_read_data),
    .index_read_valid    (index_read_valid),
    .index_read_buffer   (index_read_buffer),
    .index_read_address  (index_read_address),
    .index_read_not_last (index_read_not_last),
    .index_read_repays   (index_read_repays),
    .index_read_grant    (index_read_grant),
    .index_read_data     (index_read_data),
    .publish_ending      (publish_ending)
  );

  gpd_header u_header (
    .clk                           (clk_core),
    .rst_n                         (rst_core_sync_n),
    .test_enable                   (scan_en),
    .head_write                    (head_write),
    .head_data                     (head_data),
    .head_record_widths            (head_record_widths),
    .head_record_steps             (head_record_steps),
    .head_address                  (head_address),
    .head_buffer                   (head_buffer),
    .head_page_first               (head_page_first),
    .head_tag                      (head_tag),
    .head_segment_end              (head_segment_end),
    .head_page_end                 (head_page_end),
    .segment_valid                 (segment_valid),
    .segment_clusters              (segment_clusters),
    .vertex_segment_done           (vertex_segment_done),
    .index_segment_done            (index_segment_done),
    .vertex_entry_states           (vertex_entry_states),
    .vertex_entry                  (vertex_entry),
    .vertex_entry_state            (vertex_entry_state),
    .vertex_entry_slot             (vertex_entry_slot),
    .vertex_entry_vertices         (vertex_entry_vertices),
    .vertex_entry_width            (vertex_entry_width),
    .vertex_entry_component_widths (vertex_entry_component_widths),
    .vertex_entry_exponent         (vertex_entry_exponent),
    .vertex_entry_origin           (vertex_entry_origin),
    .vertex_entry_first_beat       (vertex_entry_first_beat),
    .vertex_entry_last_beat        (vertex_entry_last_beat),
    .resolve_valid                 (resolve_valid),
    .resolve_entry                 (resolve_entry),
    .resolve_good                  (resolve_good),
    .resolve_slot                  (resolve_slot),
    .resolve_last_beat             (resolve_last_beat),
    .index_entry                   (index_entry),
    .index_entry_state             (index_entry_state),
    .index_entry_slot              (index_entry_slot),
    .index_entry_vertices          (index_entry_vertices),
    .index_entry_count             (index_entry_count),
    .index_entry_width             (index_entry_width),
    .index_entry_first_beat        (index_entry_first_beat),
    .index_entry_first_bit         (index_entry_first_bit),
    .index_entry_last_beat         (index_entry_last_beat),
    .index_entry_repays            (index_entry_repays),
    .hold_valid                    (hold_valid),
    .hold_slot                     (hold_slot),
    .alloc_valid                   (alloc_valid),
    .alloc_slot                    (alloc_slot),
    .alloc_tag                     (alloc_tag),
    .alloc_sequence                (alloc_sequence),
    .alloc_page_end                (alloc_page_end),
    .alloc_error                   (alloc_error),
    .alloc_vertices                (alloc_vertices),
    .alloc_triangles               (alloc_triangles),
    .slot_free                     (slot_free),
    .tag_busy                      (tag_busy),
    .event_malformed               (event_malformed),
    .event_no_slot                 (event_no_slot),
    .event_duplicate_tag           (event_duplicate_tag),
    .event_page_overflow           (event_page_overflow)
  );

  gpd_extract #(
    .VERTEX_LANES(VERTEX_LANES)
  ) u_extract (
    .clk                           (clk_core),
    .rst_n                         (rst_core_sync_n),
    .test_enable                   (scan_en),
    .segment_valid                 (segment_valid),
    .segment_clusters              (segment_clusters),
    .vertex_segment_done           (vertex_segment_done),
    .index_segment_done            (index_segment_done),
    .vertex_entry_states           (vertex_entry_states),
    .vertex_entry                  (vertex_entry),
    .vertex_entry_state            (vertex_entry_state),
    .vertex_entry_slot             (vertex_entry_slot),
    .vertex_entry_vertices         (vertex_entry_vertices),
    .vertex_entry_width            (vertex_entry_width),
    .vertex_entry_component_widths (vertex_entry_component_widths),
    .vertex_entry_exponent         (vertex_entry_exponent),
    .vertex_entry_origin           (vertex_entry_origin),
    .vertex_entry_first_beat       (vertex_entry_first_beat),
    .vertex_entry_last_beat        (vertex_entry_last_beat),
    .resolve_valid                 (resolve_valid),
    .resolve_entry                 (resolve_entry),
    .resolve_good                  (resolve_good),
    .resolve_slot                  (resolve_slot),
    .resolve_last_beat             (resolve_last_beat),
    .hold_valid                    (hold_valid),
    .hold_slot                     (hold_slot),
    .index_entry                   (index_entry),
    .index_entry_state             (index_entry_state),
    .index_entry_slot              (index_entry_slot),
    .index_entry_vertices          (index_entry_vertices),
    .index_entry_count             (index_entry_count),
    .index_entry_width             (index_entry_width),
    .index_entry_first_beat        (index_entry_first_beat),
    .index_entry_first_bit         (index_entry_first_bit),
    .index_entry_last_beat         (index_entry_last_beat),
    .index_entry_repays            (index_entry_repays),
    .buffer_beats                  (buffer_beats),
    .head_valid                    (head_valid),
    .head_buffer                   (head_buffer),
    .head_address                  (head_address),
    .head_data                     (head_data),
    .head_write                    (head_write),
    .vertex_read_valid             (vertex_read_valid),
    .vertex_read_buffer            (vertex_read_buffer),
    .vertex_read_address           (vertex_read_address),
    .vertex_forward                (vertex_forward),
    .vertex_read_grant             (vertex_read_grant),
    .vertex_read_data              (vertex_read_data),
    .index_read_valid              (index_read_valid),
    .index_read_buffer             (index_read_buffer),
    .index_read_address            (index_read_address),
    .index_read_not_last           (index_read_not_last),
    .index_read_repays             (index_read_repays),
    .index_read_grant              (index_read_grant),
    .index_read_data               (index_read_data),
    .vertex_lanes_valid            (vertex_lanes_valid),
    .vertex_lanes_count            (vertex_lanes_count),
    .vertex_lanes_first            (vertex_lanes_first),
    .vertex_lanes_slot             (vertex_lanes_slot),
    .vertex_lanes_done             (vertex_lanes_done),
    .vertex_lanes_origin           (vertex_lanes_origin),
    .vertex_lanes_data             (vertex_lanes_data),
    .index_lanes_valid             (index_lanes_valid),
    .index_lanes_count             (index_lanes_count),
    .index_lanes_first             (index_lanes_first),
    .index_lanes_done              (index_lanes_done),
    .index_lanes_slot              (index_lanes_slot),
    .index_lanes_vertices          (index_lanes_vertices),
    .index_lanes_data              (index_lanes_data)
  );

  gpd_dequant #(
    .VERTEX_LANES(VERTEX_LANES)
  ) u_dequant (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_enable         (scan_en),
    .vertex_lanes_valid  (vertex_lanes_valid),
    .vertex_lanes_count  (vertex_lanes_count),
    .vertex_lanes_first  (vertex_lanes_first),
    .vertex_lanes_slot   (vertex_lanes_slot),
    .vertex_lanes_done   (vertex_lanes_done),
    .vertex_lanes_origin (vertex_lanes_origin),
    .vertex_lanes_data   (vertex_lanes_data),
    .hold_valid          (hold_valid),
    .hold_slot           (hold_slot),
    .vertex_valid        (vertex_valid),
    .vertex_high         (vertex_high),
    .vertex_address      (vertex_address),
    .vertex_data         (vertex_data),
    .vertex_done         (vertex_done),
    .vertex_done_slot    (vertex_done_slot)
  );

  gpd_index_delta u_index_delta (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .test_enable          (scan_en),
    .index_lanes_valid    (index_lanes_valid),
    .index_lanes_count    (index_lanes_count),
    .index_lanes_first    (index_lanes_first),
    .index_lanes_done     (index_lanes_done),
    .index_lanes_slot     (index_lanes_slot),
    .index_lanes_vertices (index_lanes_vertices),
    .index_lanes_data     (index_lanes_data),
    .index_valid          (index_valid),
    .index_count          (index_count),
    .index_data           (index_data),
    .index_slot           (index_slot),
    .index_first          (index_first),
    .index_done           (index_done),
    .index_error          (index_error),
    .event_index_range    (event_index_range)
  );

  // Mid-field stations
  gpd_bus_station #(
    .WIDTH(VERTEX_BUS_WIDTH)
  ) u_vertex_station (
    .clk     (clk_core),
    .data_in ({vertex_valid, vertex_high, vertex_address, vertex_data, vertex_done, vertex_done_slot}),
    .data_out({field_vertex_valid, field_vertex_high, field_vertex_address, field_vertex_data, field_vertex_done, field_vertex_done_slot})
  );

  gpd_bus_station #(
    .WIDTH(INDEX_BUS_WIDTH)
  ) u_index_station (
    .clk     (clk_core),
    .data_in ({index_valid, index_count, index_data, index_slot, index_first, index_done, index_error}),
    .data_out({field_index_valid, field_index_count, field_index_data, field_index_slot, field_index_first, field_index_done, field_index_error})
  );

  gpd_rob u_rob (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .test_enable      (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_tag        (alloc_tag),
    .alloc_sequence   (alloc_sequence),
    .alloc_page_end   (alloc_page_end),
    .alloc_error      (alloc_error),
    .alloc_vertices   (alloc_vertices),
    .alloc_triangles  (alloc_triangles),
    .slot_free        (slot_free),
    .tag_busy         (tag_busy),
    .vertex_valid     (field_vertex_valid),
    .vertex_high      (field_vertex_high),
    .vertex_address   (field_vertex_address),
    .vertex_data      (field_vertex_data),
    .vertex_done      (field_vertex_done),
    .vertex_done_slot (field_vertex_done_slot),
    .index_valid      (field_index_valid),
    .index_count      (field_index_count),
    .index_data       (field_index_data),
    .index_slot       (field_index_slot),
    .index_first      (field_index_first),
    .index_done       (field_index_done),
    .index_error      (field_index_error),
    .cluster_valid    (cluster_valid_q),
    .cluster_ready    (cluster_ready),
    .cluster_data     (cluster_data),
    .cluster_tag      (cluster_tag),
    .cluster_kind     (cluster_kind),
    .cluster_count    (cluster_count),
    .cluster_last     (cluster_last),
    .cluster_end      (cluster_end),
    .cluster_error    (cluster_error),
    .output_beat      (output_beat),
    .output_stall     (output_stall),
    .output_cluster   (output_cluster),
    .output_page      (output_page),
    .output_error     (output_error),
    .publish_ending   (publish_ending)
  );

  gpd_regs u_regs (
    .clk_ahb             (clk_ahb),
    .rst_ahb_n           (rst_ahb_sync_n),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_sync_n),
    .test_enable         (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout_q),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .irq                 (irq),
    .ctrl_enable         (ctrl_enable),
    .ctrl_configured     (ctrl_configured),
    .input_beat          (input_beat),
    .input_stall         (input_stall),
    .output_beat         (output_beat),
    .output_stall        (output_stall),
    .output_cluster      (output_cluster),
    .output_page         (output_page),
    .output_error        (output_error),
    .event_malformed     (event_malformed),
    .event_index_range   (event_index_range),
    .event_no_slot       (event_no_slot),
    .event_duplicate_tag (event_duplicate_tag),
    .event_page_overflow (event_page_overflow),
    .event_framing       (event_framing)
  );

endmodule
