// Larimar-UMH top level

module larimar_umh #(
  parameter int CONTEXTS = 6
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // Unmatched messages
  input  logic         match_message_valid,
  output logic         match_message_ready,
  input  logic [511:0] match_message_data,
  input  logic [95:0]  match_message_header,
  input  logic         match_message_first,
  input  logic         match_message_last,
  input  logic [6:0]   match_message_bytes,

  // Posted receives and search results
  input  logic         match_receive_valid,
  output logic         match_receive_ready,
  input  logic [191:0] match_receive_request,
  output logic         match_result_valid,
  output logic         match_result_hit,
  output logic [8:0]   match_result_index,
  output logic [15:0]  match_result_handle,

  // Network
  output logic         net_read_valid,
  input  logic         net_read_ready,
  output logic [159:0] net_read_request,
  input  logic         net_response_valid,
  input  logic [511:0] net_response_data,
  input  logic [7:0]   net_response_tag,
  input  logic         net_response_last,
  input  logic         net_response_error,

  // Host writes and events
  output logic         host_write_valid,
  input  logic         host_write_ready,
  output logic [57:0]  host_write_address,
  output logic [511:0] host_write_data,
  output logic [63:0]  host_write_byte_enable,
  output logic         event_valid,
  input  logic         event_ready,
  output logic [63:0]  event_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  localparam int RESET_UNITS = 8;

  logic                   ready_reset;
  // Each unit's reset is kept as a net of its own for revision B1's spares
  (* keep *) logic [RESET_UNITS-1:0] reset;
  logic                   ref_reset;

  umh_reset_sync #(.COPIES(RESET_UNITS)) u_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .ready_reset (ready_reset),
    .logic_reset (reset)
  );

  umh_reset_sync u_ref_reset_sync (
    .clk         (ref_clk),
    .reset_n     (ref_rst_n),
    .test_mode   (test_mode),
    .ready_reset (),
    .logic_reset (ref_reset)
  );

  // Timeout tick
  logic tick;

  umh_timer u_timer (
    .ref_clk   (ref_clk),
    .ref_reset (ref_reset),
    .clk       (clk),
    .reset     (reset[0]),
    .tick      (tick)
  );

  // Ingress and search
  logic         hold_headers;
  logic         closing;
  logic         header_quiet;
  logic [1:0]   stamp_quarter;
  logic         arrival_valid;
  logic [8:0]   arrival_index;
  logic [47:0]  arrival_match;
  logic         key_push_valid;
  logic [8:0]   key_push_index;
  logic         key_pop;
  logic         entry_release_valid;
  logic [8:0]   entry_release_index;
  logic [1:0]   entry_release_quarter;
  logic         context_read_valid;
  logic         context_read_ready;
  logic [7:0]   context_read_address;
  logic [255:0] context_read_data;
  logic [8:0]   settle_index;
  logic         settle_busy;
  logic         prefix_read_valid;
  logic         prefix_read_ready;
  logic [7:0]   prefix_read_slot;
  logic [1:0]   prefix_read_bank;
  logic         prefix_data_valid;
  logic [511:0] prefix_data;
  logic         slot_free_valid;
  logic [7:0]   slot_free_slot;
  logic         config_valid;
  logic         config_ready;
  logic [95:0]  config_header;
  logic         count_message;
  logic         count_header_only;
  logic         count_search;
  logic         count_hit;
  logic         count_dropped;
  logic         count_timeout;
  logic [9:0]   live_entries;
  logic [8:0]   free_slots;

  umh_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset[1]),
    .ready_reset           (ready_reset),
    .scan_enable           (scan_enable),
    .match_message_valid   (match_message_valid),
    .match_message_ready   (match_message_ready),
    .match_message_data    (match_message_data),
    .match_message_header  (match_message_header),
    .match_message_first   (match_message_first),
    .match_message_last    (match_message_last),
    .hold_headers          (hold_headers),
    .closing               (closing),
    .header_quiet          (header_quiet),
    .stamp_quarter         (stamp_quarter),
    .arrival_valid         (arrival_valid),
    .arrival_index         (arrival_index),
    .arrival_match         (arrival_match),
    .key_push_valid        (key_push_valid),
    .key_push_index        (key_push_index),
    .key_pop               (key_pop),
    .entry_release_valid   (entry_release_valid),
    .entry_release_index   (entry_release_index),
    .entry_release_quarter (entry_release_quarter),
    .context_read_valid    (context_read_valid),
    .context_read_ready    (context_read_ready),
    .context_read_address  (context_read_address),
    .context_read_data     (context_read_data),
    .settle_index          (settle_index),
    .settle_busy           (settle_busy),
    .prefix_read_valid     (prefix_read_valid),
    .prefix_read_ready     (prefix_read_ready),
    .prefix_read_slot      (prefix_read_slot),
    .prefix_read_bank      (prefix_read_bank),
    .prefix_data_valid     (prefix_data_valid),
    .prefix_data           (prefix_data),
    .slot_free_valid       (slot_free_valid),
    .slot_free_slot        (slot_free_slot),
    .config_valid          (config_valid),
    .config_ready          (config_ready),
    .config_header         (config_header),
    .count_message         (count_message),
    .count_header_only     (count_header_only),
    .live_entries          (live_entries),
    .free_slots            (free_slots)
  );

  // Match descriptor
  logic         match_valid;
  logic         match_ready;
  logic [8:0]   match_index;
  logic         match_slot_valid;
  logic [7:0]   match_slot;
  logic         match_rendezvous;
  logic [15:0]  match_initiator;
  logic [23:0]  match_read_handle;
  logic [19:0]  match_length;
  logic [47:0]  match_buffer_address;
  logic [19:0]  match_buffer_length;
  logic [15:0]  match_handle;

  umh_search u_search (
    .clk                   (clk),
    .reset                 (reset[2]),
    .ready_reset           (ready_reset),
    .scan_enable           (scan_enable),
    .match_receive_valid   (match_receive_valid),
    .match_receive_ready   (match_receive_ready),
    .match_receive_request (match_receive_request),
    .match_result_valid    (match_result_valid),
    .match_result_hit      (match_result_hit),
    .match_result_index    (match_result_index),
    .match_result_handle   (match_result_handle),
    .hold_headers          (hold_headers),
    .closing               (closing),
    .header_quiet          (header_quiet),
    .stamp_quarter         (stamp_quarter),
    .arrival_valid         (arrival_valid),
    .arrival_index         (arrival_index),
    .arrival_match         (arrival_match),
    .key_push_valid        (key_push_valid),
    .key_push_index        (key_push_index),
    .key_pop               (key_pop),
    .entry_release_valid   (entry_release_valid),
    .entry_release_index   (entry_release_index),
    .entry_release_quarter (entry_release_quarter),
    .context_read_valid    (context_read_valid),
    .context_read_ready    (context_read_ready),
    .context_read_address  (context_read_address),
    .context_read_data     (context_read_data),
    .settle_index          (settle_index),
    .settle_busy           (settle_busy),
    .match_valid           (match_valid),
    .match_ready           (match_ready),
    .match_index           (match_index),
    .match_slot_valid      (match_slot_valid),
    .match_slot            (match_slot),
    .match_rendezvous      (match_rendezvous),
    .match_initiator       (match_initiator),
    .match_read_handle     (match_read_handle),
    .match_length          (match_length),
    .match_buffer_address  (match_buffer_address),
    .match_buffer_length   (match_buffer_length),
    .match_handle          (match_handle),
    .count_search          (count_search),
    .count_hit             (count_hit)
  );

  // Configuration
  logic        reply_valid;
  logic        reply_ready;
  logic [63:0] reply_data;
  logic [3:0]  burst_lines;
  logic        burst_write;
  logic        stale_read_waiting;
  logic [15:0] timeout_ticks;

  umh_config u_config (
    .clk               (clk),
    .reset             (reset[3]),
    .config_valid      (config_valid),
    .config_ready      (config_ready),
    .config_header     (config_header),
    .reply_valid       (reply_valid),
    .reply_ready       (reply_ready),
    .reply_data        (reply_data),
    .burst_lines        (burst_lines),
    .burst_write        (burst_write),
    .stale_read_waiting (stale_read_waiting),
    .timeout_ticks      (timeout_ticks),
    .count_message     (count_message),
    .count_header_only (count_header_only),
    .count_dropped     (count_dropped),
    .count_timeout     (count_timeout),
    .count_search      (count_search),
    .count_hit         (count_hit),
    .live_entries      (live_entries),
    .free_slots        (free_slots)
  );

  // Read engine
  logic                  open_valid;
  logic                  open_ready;
  logic [3:0]            open_context;
  logic [15:0]           open_initiator;
  logic [23:0]           open_read_handle;
  logic [19:0]           open_offset;
  logic [19:0]           open_bytes;
  logic [5:0]            open_line_offset;
  logic                  close_valid;
  logic [3:0]            close_context;
  logic [CONTEXTS-1:0]   context_open;
  logic [2*CONTEXTS-1:0] context_generation;
  logic [CONTEXTS-1:0]   context_error;
  logic [CONTEXTS-1:0]   context_receiving;
  logic                  timeout_valid;
  logic [3:0]            timeout_context;
  logic [6:0]            free_lines;
  logic                  reserve_valid;
  logic [3:0]            reserve_context;
  logic [1:0]            reserve_read;
  logic                  reserve_first;
  logic [3:0]            reserve_flits;
  logic                  release_valid;
  logic [3:0]            release_context;
  logic                  flit_valid;
  logic [3:0]            flit_context;
  logic [1:0]            flit_read;
  logic                  flit_last;
  logic                  flit_error;
  logic [CONTEXTS-1:0]   flit_writing;
  logic [CONTEXTS-1:0]   drain_enable;
  logic                  prefix_waiting;
  logic                  prefix_paid;

  umh_read_engine #(.CONTEXTS(CONTEXTS)) u_read_engine (
    .clk                (clk),
    .reset              (reset[4]),
    .scan_enable        (scan_enable),
    .burst_lines        (burst_lines),
    .burst_write        (burst_write),
    .stale_read_waiting (stale_read_waiting),
    .timeout_ticks      (timeout_ticks),
    .tick               (tick),
    .count_timeout      (count_timeout),
    .net_read_valid     (net_read_valid),
    .net_read_ready     (net_read_ready),
    .net_read_request   (net_read_request),
    .open_valid         (open_valid),
    .open_ready         (open_ready),
    .open_context       (open_context),
    .open_initiator     (open_initiator),
    .open_read_handle   (open_read_handle),
    .open_offset        (open_offset),
    .open_bytes         (open_bytes),
    .open_line_offset   (open_line_offset),
    .close_valid        (close_valid),
    .close_context      (close_context),
    .context_open       (context_open),
    .context_generation (context_generation),
    .context_error      (context_error),
    .context_receiving  (context_receiving),
    .timeout_valid      (timeout_valid),
    .timeout_context    (timeout_context),
    .prefix_written     (drain_enable),
    .prefix_waiting     (prefix_waiting),
    .prefix_paid        (prefix_paid),
    .free_lines         (free_lines),
    .reserve_valid      (reserve_valid),
    .reserve_context    (reserve_context),
    .reserve_read       (reserve_read),
    .reserve_first      (reserve_first),
    .reserve_flits      (reserve_flits),
    .release_valid      (release_valid),
    .release_context    (release_context),
    .flit_valid         (flit_valid),
    .flit_context       (flit_context),
    .flit_read          (flit_read),
    .flit_last          (flit_last),
    .flit_error         (flit_error),
    .flit_writing       (flit_writing)
  );

  // Response staging
  logic                line_advance;
  logic                read_queue_busy;
  logic                line_valid;
  logic [3:0]          line_context;
  logic [511:0]        line_data;

  umh_staging #(.CONTEXTS(CONTEXTS)) u_staging (
    .clk                (clk),
    .reset              (reset[5]),
    .net_response_valid (net_response_valid),
    .net_response_data  (net_response_data),
    .net_response_tag   (net_response_tag),
    .net_response_last  (net_response_last),
    .net_response_error (net_response_error),
    .count_dropped      (count_dropped),
    .context_open       (context_open),
    .context_generation (context_generation),
    .free_lines         (free_lines),
    .reserve_valid      (reserve_valid),
    .reserve_context    (reserve_context),
    .reserve_read       (reserve_read),
    .reserve_first      (reserve_first),
    .reserve_flits      (reserve_flits),
    .release_valid      (release_valid),
    .release_context    (release_context),
    .flit_valid         (flit_valid),
    .flit_context       (flit_context),
    .flit_read          (flit_read),
    .flit_last          (flit_last),
    .flit_error         (flit_error),
    .flit_writing       (flit_writing),
    .line_advance       (line_advance),
    .drain_enable       (drain_enable),
    .read_queue_busy    (read_queue_busy),
    .line_valid         (line_valid),
    .line_context       (line_context),
    .line_data          (line_data)
  );

  // Merge and host writes
  logic        completion_valid;
  logic        completion_ready;
  logic [63:0] completion_data;

  umh_merge #(.CONTEXTS(CONTEXTS)) u_merge (
    .clk                    (clk),
    .reset                  (reset[6]),
    .scan_enable            (scan_enable),
    .match_valid            (match_valid),
    .match_ready            (match_ready),
    .match_index            (match_index),
    .match_slot_valid       (match_slot_valid),
    .match_slot             (match_slot),
    .match_rendezvous       (match_rendezvous),
    .match_initiator        (match_initiator),
    .match_read_handle      (match_read_handle),
    .match_length           (match_length),
    .match_buffer_address   (match_buffer_address),
    .match_buffer_length    (match_buffer_length),
    .match_handle           (match_handle),
    .prefix_read_valid      (prefix_read_valid),
    .prefix_read_ready      (prefix_read_ready),
    .prefix_read_slot       (prefix_read_slot),
    .prefix_read_bank       (prefix_read_bank),
    .prefix_data_valid      (prefix_data_valid),
    .prefix_data            (prefix_data),
    .slot_free_valid        (slot_free_valid),
    .slot_free_slot         (slot_free_slot),
    .open_valid             (open_valid),
    .open_ready             (open_ready),
    .open_context           (open_context),
    .open_initiator         (open_initiator),
    .open_read_handle       (open_read_handle),
    .open_offset            (open_offset),
    .open_bytes             (open_bytes),
    .open_line_offset       (open_line_offset),
    .close_valid            (close_valid),
    .close_context          (close_context),
    .context_error          (context_error),
    .timeout_valid          (timeout_valid),
    .timeout_context        (timeout_context),
    .line_advance           (line_advance),
    .drain_enable           (drain_enable),
    .read_queue_busy        (read_queue_busy),
    .prefix_waiting         (prefix_waiting),
    .prefix_paid            (prefix_paid),
    .line_valid             (line_valid),
    .line_context           (line_context),
    .line_data              (line_data),
    .host_write_valid       (host_write_valid),
    .host_write_ready       (host_write_ready),
    .host_write_address     (host_write_address),
    .host_write_data        (host_write_data),
    .host_write_byte_enable (host_write_byte_enable),
    .completion_valid       (completion_valid),
    .completion_ready       (completion_ready),
    .completion_data        (completion_data)
  );

  // Event queue
  umh_event u_event (
    .clk              (clk),
    .reset            (reset[7]),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .reply_valid      (reply_valid),
    .reply_ready      (reply_ready),
    .reply_data       (reply_data),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_data       (event_data)
  );

endmodule
