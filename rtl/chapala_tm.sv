// Chapala-TM upstream traffic manager

module chapala_tm #(
    parameter int NUM_SLOTS = 2
) (
    input  logic         clk_xgs,
    input  logic         clk_gpon,
    input  logic         core_rst_n,
    input  logic         pon_mode_xgs,
    input  logic         sw_clk,
    input  logic         sw_rst_n,
    input  logic         sw_desc_valid,
    output logic         sw_desc_ready,
    input  logic [63:0]  sw_desc_data,
    output logic         sw_drop_valid,
    input  logic         sw_drop_ready,
    output logic [17:0]  sw_drop_handle,
    input  logic         alloc_valid,
    output logic         alloc_ready,
    input  logic [23:0]  alloc_data,
    input  logic         alloc_start,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [127:0] cmd_data,
    output logic         dbru_valid,
    output logic [28:0]  dbru_data,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         scan_clk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Clocks and resets
    logic         core_clk;
    logic         xgs_active;
    logic         gpon_active;
    logic         clk;
    logic         rst_n;
    logic         switch_clk;
    logic         switch_rst_n;
    logic         register_clk;
    logic         register_rst_n;

    // Mode
    logic         clock_select_xgs;
    logic         core_mode_xgs;
    logic         ports_open;
    logic         recompute;
    logic         core_ready;
    logic         mode_change_busy;
    logic         allocation_idle;

    // Ingress and classifier
    logic         ingress_valid;
    logic         ingress_ready;
    logic [47:0]  ingress_descriptor;
    logic         classified_valid;
    logic         classified_ready;
    logic [47:0]  classified_descriptor;
    logic [7:0]   classified_queue;
    logic         classifier_drop_valid;
    logic         classifier_drop_ready;
    logic [17:0]  classifier_drop_handle;
    logic         count_drop_miss;
    logic         count_drop_length;
    logic         count_drop_port;

    // Register bus
    logic         reg_bus_request;
    logic         reg_bus_write;
    logic [15:2]  reg_bus_address;
    logic [31:0]  reg_bus_write_data;
    logic         classifier_reg_done;
    logic [31:0]  classifier_reg_read_data;
    logic         queue_table_reg_done;
    logic [31:0]  queue_table_reg_read_data;
    logic         slot_array_reg_done;
    logic [31:0]  slot_array_reg_read_data;
    logic         statistics_reg_done;
    logic [31:0]  statistics_reg_read_data;
    logic         occupancy_reg_done;
    logic [31:0]  occupancy_reg_read_data;

    // Enqueue
    logic         enqueue_drop_valid;
    logic         enqueue_drop_ready;
    logic [17:0]  enqueue_drop_handle;
    logic         enqueue_stat_drop_valid;
    logic         enqueue_stat_drop_ready;
    logic [7:0]   enqueue_stat_drop_queue;
    logic         occupancy_add_valid;
    logic [4:0]   occupancy_add_tcont;
    logic [13:0]  occupancy_add_bytes;
    logic         probe_valid;
    logic [7:0]   probe_queue;
    logic         probe_ahead;
    logic         probe_done;
    logic [10:0]  probe_count;
    logic [10:0]  probe_threshold;
    logic         pop_request;
    logic         pop_done;
    logic         pop_empty;
    logic [9:0]   pop_index;
    logic         descriptor_write_valid;
    logic [9:0]   descriptor_write_index;
    logic [47:0]  descriptor_write_data;
    logic         apply_valid;
    logic [7:0]   apply_queue;
    logic [9:0]   apply_index;
    logic [47:0]  apply_descriptor;
    logic         apply_done;

    // Linked list
    logic         linked_list_init_done;
    logic [10:0]  free_descriptors;
    logic         table_link_valid;
    logic [9:0]   table_link_tail;
    logic [9:0]   table_link_next;
    logic         slot_link_valid;
    logic [9:0]   slot_link_tail;
    logic [9:0]   slot_link_next;
    logic         set_link_valid;
    logic [9:0]   set_link_tail;
    logic [9:0]   set_link_next;
    logic         free_valid;
    logic [9:0]   free_index;
    logic         free_hold;
    logic         set_refill_valid;
    logic [9:0]   set_refill_index;
    logic [4:0]   set_refill_tag;
    logic         slot_refill_valid;
    logic         slot_refill_ready;
    logic [9:0]   slot_refill_index;
    logic [7:0]   slot_refill_tag;
    logic         slot_refill_urgent;
    logic         refill_response_valid;
    logic         refill_response_set;
    logic [7:0]   refill_response_tag;
    logic [47:0]  refill_response_descriptor;
    logic [9:0]   refill_response_next;
    logic [1:0]   chase_epoch;
    logic [1:0]   chase_credit;
    logic [1:0]   chase_credit_last;
    logic [1:0]   chase_credit_start;
    logic [19:0]  chase_credit_index;
    logic         chase_response_valid;
    logic         chase_response_list;
    logic [1:0]   chase_response_epoch;
    logic [47:0]  chase_response_descriptor;
    logic [9:0]   chase_response_next;

    // Queue table and owners
    logic         queue_table_init_done;
    logic         owner_enqueue_valid;
    logic         owner_enqueue_set;
    logic [3:0]   owner_enqueue_id;
    logic [2:0]   owner_enqueue_queue;
    logic [9:0]   owner_enqueue_index;
    logic [47:0]  owner_enqueue_descriptor;
    logic         owner_config_valid;
    logic         owner_config_set;
    logic [3:0]   owner_config_id;
    logic [2:0]   owner_config_queue;
    logic [10:0]  owner_config_threshold;
    logic [1:0]   owner_config_class;
    logic         owner_read_set;
    logic [$clog2(NUM_SLOTS)-1:0] owner_read_id;
    logic [2:0]   owner_read_queue;
    logic [10:0]  slot_read_count;
    logic [10:0]  slot_read_threshold;
    logic [1:0]   slot_read_class;
    logic [10:0]  set_read_count;
    logic [10:0]  set_read_threshold;
    logic [1:0]   set_read_class;
    logic         load_request_valid;
    logic [3:0]   load_request_slot;
    logic [4:0]   load_request_tcont;
    logic         load_response_valid;
    logic         load_response_successor;
    logic         load_word_valid;
    logic [2:0]   load_word_queue;
    logic [63:0]  load_word;
    logic         copy_request_valid;
    logic [3:0]   copy_request_slot;
    logic [4:0]   copy_request_tcont;
    logic         copy_request_set;
    logic         copy_grant;
    logic         release_request_valid;
    logic         release_request_set;
    logic [4:0]   release_request_tcont;
    logic         release_grant;
    logic         release_handover;
    logic [3:0]   release_slot;
    logic         return_valid;
    logic [2:0]   return_queue;
    logic [213:0] return_record;

    // Slots and scheduler
    logic         slot_array_init_done;
    logic         alloc_fifo_valid;
    logic         alloc_fifo_ready;
    logic [23:0]  alloc_fifo_data;
    logic         start_strobe;
    logic         start_taken;
    logic         start_dbru;
    logic [4:0]   start_tcont;
    logic         count_alloc_error;
    logic         dbru_request_valid;
    logic [4:0]   dbru_request_tcont;
    logic         standby_free;
    logic         standby_set;
    logic         copy_valid;
    logic         copy_last;
    logic         copy_set;
    logic [22:0]  copy_allocation;
    logic [923:0] copy_records;
    logic         builder_ready;
    logic         decision_valid;
    logic [17:0]  decision_handle;
    logic [13:0]  decision_offset;
    logic [13:0]  decision_payload;
    logic [2:0]   decision_pad;
    logic [4:0]   decision_tcont;
    logic [7:0]   decision_queue;
    logic [15:0]  decision_port;
    logic         decision_last_fragment;
    logic         allocation_end;
    logic         allocation_end_empty;
    logic [4:0]   allocation_end_tcont;
    logic         pick_drop_valid;
    logic         pick_drop_ready;
    logic [17:0]  pick_drop_handle;
    logic         pick_stat_drop_valid;
    logic         pick_stat_drop_ready;
    logic [7:0]   pick_stat_drop_queue;
    logic         tx_stat_valid;
    logic         tx_stat_ready;
    logic [7:0]   tx_stat_queue;
    logic [15:0]  tx_stat_packets;
    logic [17:0]  tx_stat_bytes;
    logic         occupancy_sub_valid;
    logic [4:0]   occupancy_sub_tcont;
    logic [13:0]  occupancy_sub_bytes;
    logic         statistics_init_done;

    // Clock roots

    tm_clock_mux u_clock_mux (
        .clk_xgs    (clk_xgs),
        .clk_gpon   (clk_gpon),
        .port_rst_n (core_rst_n),
        .test_mode  (test_mode),
        .select_xgs (clock_select_xgs),
        .core_clk   (core_clk),
        .xgs_active (xgs_active),
        .gpon_active(gpon_active)
    );

    tm_clock_test_mux u_core_test_mux (
        .func_clk (core_clk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (clk)
    );

    tm_clock_test_mux u_sw_test_mux (
        .func_clk (sw_clk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (switch_clk)
    );

    tm_clock_test_mux u_reg_test_mux (
        .func_clk (reg_clk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .clk_out  (register_clk)
    );

    // Reset release in each domain

    tm_reset_sync u_core_reset (
        .clk       (clk),
        .port_rst_n(core_rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    tm_reset_sync u_sw_reset (
        .clk       (switch_clk),
        .port_rst_n(sw_rst_n),
        .test_mode (test_mode),
        .rst_n     (switch_rst_n)
    );

    tm_reset_sync u_reg_reset (
        .clk       (register_clk),
        .port_rst_n(reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (register_rst_n)
    );

    // Switch enqueue and classification

    tm_ingress_fifo u_ingress_fifo (
        .sw_clk            (switch_clk),
        .sw_rst_n          (switch_rst_n),
        .core_port_rst_n   (core_rst_n),
        .test_mode         (test_mode),
        .sw_desc_valid     (sw_desc_valid),
        .sw_desc_ready     (sw_desc_ready),
        .sw_desc_data      (sw_desc_data[47:0]),
        .clk               (clk),
        .rst_n             (rst_n),
        .core_ready        (core_ready),
        .ingress_valid     (ingress_valid),
        .ingress_ready     (ingress_ready),
        .ingress_descriptor(ingress_descriptor)
    );

    tm_classifier u_classifier (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .core_mode_xgs           (core_mode_xgs),
        .ingress_valid           (ingress_valid),
        .ingress_ready           (ingress_ready),
        .ingress_descriptor      (ingress_descriptor),
        .classified_valid        (classified_valid),
        .classified_ready        (classified_ready),
        .classified_descriptor   (classified_descriptor),
        .classified_queue        (classified_queue),
        .classifier_drop_valid   (classifier_drop_valid),
        .classifier_drop_ready   (classifier_drop_ready),
        .classifier_drop_handle  (classifier_drop_handle),
        .count_drop_miss         (count_drop_miss),
        .count_drop_length       (count_drop_length),
        .count_drop_port         (count_drop_port),
        .reg_bus_request         (reg_bus_request),
        .reg_bus_write           (reg_bus_write),
        .reg_bus_address         (reg_bus_address),
        .reg_bus_write_data      (reg_bus_write_data),
        .classifier_reg_done     (classifier_reg_done),
        .classifier_reg_read_data(classifier_reg_read_data)
    );

    tm_drop_return u_drop_return (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .classifier_drop_valid (classifier_drop_valid),
        .classifier_drop_ready (classifier_drop_ready),
        .classifier_drop_handle(classifier_drop_handle),
        .enqueue_drop_valid    (enqueue_drop_valid),
        .enqueue_drop_ready    (enqueue_drop_ready),
        .enqueue_drop_handle   (enqueue_drop_handle),
        .pick_drop_valid       (pick_drop_valid),
        .pick_drop_ready       (pick_drop_ready),
        .pick_drop_handle      (pick_drop_handle),
        .sw_clk                (switch_clk),
        .sw_rst_n              (switch_rst_n),
        .core_port_rst_n       (core_rst_n),
        .test_mode             (test_mode),
        .sw_drop_valid         (sw_drop_valid),
        .sw_drop_ready         (sw_drop_ready),
        .sw_drop_handle        (sw_drop_handle)
    );

    // Queue engine

    tm_enqueue u_enqueue (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .classified_valid       (classified_valid),
        .classified_ready       (classified_ready),
        .classified_descriptor  (classified_descriptor),
        .classified_queue       (classified_queue),
        .enqueue_drop_valid     (enqueue_drop_valid),
        .enqueue_drop_ready     (enqueue_drop_ready),
        .enqueue_drop_handle    (enqueue_drop_handle),
        .enqueue_stat_drop_valid(enqueue_stat_drop_valid),
        .enqueue_stat_drop_ready(enqueue_stat_drop_ready),
        .enqueue_stat_drop_queue(enqueue_stat_drop_queue),
        .occupancy_add_valid    (occupancy_add_valid),
        .occupancy_add_tcont    (occupancy_add_tcont),
        .occupancy_add_bytes    (occupancy_add_bytes),
        .probe_valid            (probe_valid),
        .probe_queue            (probe_queue),
        .probe_ahead            (probe_ahead),
        .probe_done             (probe_done),
        .probe_count            (probe_count),
        .probe_threshold        (probe_threshold),
        .pop_request            (pop_request),
        .pop_done               (pop_done),
        .pop_empty              (pop_empty),
        .pop_index              (pop_index),
        .descriptor_write_valid (descriptor_write_valid),
        .descriptor_write_index (descriptor_write_index),
        .descriptor_write_data  (descriptor_write_data),
        .apply_valid            (apply_valid),
        .apply_queue            (apply_queue),
        .apply_index            (apply_index),
        .apply_descriptor       (apply_descriptor),
        .apply_done             (apply_done)
    );

    tm_linked_list u_linked_list (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .linked_list_init_done     (linked_list_init_done),
        .free_descriptors          (free_descriptors),
        .pop_request               (pop_request),
        .pop_done                  (pop_done),
        .pop_empty                 (pop_empty),
        .pop_index                 (pop_index),
        .descriptor_write_valid    (descriptor_write_valid),
        .descriptor_write_index    (descriptor_write_index),
        .descriptor_write_data     (descriptor_write_data),
        .table_link_valid          (table_link_valid),
        .table_link_tail           (table_link_tail),
        .table_link_next           (table_link_next),
        .slot_link_valid           (slot_link_valid),
        .slot_link_tail            (slot_link_tail),
        .slot_link_next            (slot_link_next),
        .set_link_valid            (set_link_valid),
        .set_link_tail             (set_link_tail),
        .set_link_next             (set_link_next),
        .free_valid                (free_valid),
        .free_index                (free_index),
        .free_hold                 (free_hold),
        .set_refill_valid          (set_refill_valid),
        .set_refill_index          (set_refill_index),
        .set_refill_tag            (set_refill_tag),
        .slot_refill_valid         (slot_refill_valid),
        .slot_refill_ready         (slot_refill_ready),
        .slot_refill_index         (slot_refill_index),
        .slot_refill_tag           (slot_refill_tag),
        .slot_refill_urgent        (slot_refill_urgent),
        .refill_response_valid     (refill_response_valid),
        .refill_response_set       (refill_response_set),
        .refill_response_tag       (refill_response_tag),
        .refill_response_descriptor(refill_response_descriptor),
        .refill_response_next      (refill_response_next),
        .chase_epoch               (chase_epoch),
        .chase_credit              (chase_credit),
        .chase_credit_last         (chase_credit_last),
        .chase_credit_start        (chase_credit_start),
        .chase_credit_index        (chase_credit_index),
        .chase_response_valid      (chase_response_valid),
        .chase_response_list       (chase_response_list),
        .chase_response_epoch      (chase_response_epoch),
        .chase_response_descriptor (chase_response_descriptor),
        .chase_response_next       (chase_response_next)
    );

    tm_queue_table #(
        .NUM_SLOTS(NUM_SLOTS)
    ) u_queue_table (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .queue_table_init_done    (queue_table_init_done),
        .reg_bus_request          (reg_bus_request),
        .reg_bus_write            (reg_bus_write),
        .reg_bus_address          (reg_bus_address),
        .reg_bus_write_data       (reg_bus_write_data),
        .queue_table_reg_done     (queue_table_reg_done),
        .queue_table_reg_read_data(queue_table_reg_read_data),
        .probe_valid              (probe_valid),
        .probe_queue              (probe_queue),
        .probe_ahead              (probe_ahead),
        .probe_done               (probe_done),
        .probe_count              (probe_count),
        .probe_threshold          (probe_threshold),
        .apply_valid              (apply_valid),
        .apply_queue              (apply_queue),
        .apply_index              (apply_index),
        .apply_descriptor         (apply_descriptor),
        .apply_done               (apply_done),
        .table_link_valid         (table_link_valid),
        .table_link_tail          (table_link_tail),
        .table_link_next          (table_link_next),
        .owner_enqueue_valid      (owner_enqueue_valid),
        .owner_enqueue_set        (owner_enqueue_set),
        .owner_enqueue_id         (owner_enqueue_id),
        .owner_enqueue_queue      (owner_enqueue_queue),
        .owner_enqueue_index      (owner_enqueue_index),
        .owner_enqueue_descriptor (owner_enqueue_descriptor),
        .owner_config_valid       (owner_config_valid),
        .owner_config_set         (owner_config_set),
        .owner_config_id          (owner_config_id),
        .owner_config_queue       (owner_config_queue),
        .owner_config_threshold   (owner_config_threshold),
        .owner_config_class       (owner_config_class),
        .owner_read_set           (owner_read_set),
        .owner_read_id            (owner_read_id),
        .owner_read_queue         (owner_read_queue),
        .slot_read_count          (slot_read_count),
        .slot_read_threshold      (slot_read_threshold),
        .slot_read_class          (slot_read_class),
        .set_read_count           (set_read_count),
        .set_read_threshold       (set_read_threshold),
        .set_read_class           (set_read_class),
        .load_request_valid       (load_request_valid),
        .load_request_slot        (load_request_slot),
        .load_request_tcont       (load_request_tcont),
        .load_response_valid      (load_response_valid),
        .load_response_successor  (load_response_successor),
        .load_word_valid          (load_word_valid),
        .load_word_queue          (load_word_queue),
        .load_word                (load_word),
        .copy_request_valid       (copy_request_valid),
        .copy_request_slot        (copy_request_slot),
        .copy_request_tcont       (copy_request_tcont),
        .copy_request_set         (copy_request_set),
        .copy_grant               (copy_grant),
        .release_request_valid    (release_request_valid),
        .release_request_set      (release_request_set),
        .release_request_tcont    (release_request_tcont),
        .release_grant            (release_grant),
        .release_handover         (release_handover),
        .release_slot             (release_slot),
        .return_valid             (return_valid),
        .return_queue             (return_queue),
        .return_record            (return_record)
    );

    tm_alloc_fifo u_alloc_fifo (
        .clk             (clk),
        .rst_n           (rst_n),
        .core_ready      (core_ready),
        .ports_open      (ports_open),
        .alloc_valid     (alloc_valid),
        .alloc_ready     (alloc_ready),
        .alloc_data      (alloc_data),
        .alloc_start     (alloc_start),
        .alloc_fifo_valid(alloc_fifo_valid),
        .alloc_fifo_ready(alloc_fifo_ready),
        .alloc_fifo_data (alloc_fifo_data),
        .start_strobe    (start_strobe),
        .start_taken     (start_taken),
        .start_dbru      (start_dbru),
        .start_tcont     (start_tcont),
        .allocation_end  (allocation_end)
    );

    tm_slot_array #(
        .NUM_SLOTS(NUM_SLOTS)
    ) u_slot_array (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_enable               (scan_en),
        .slot_array_init_done      (slot_array_init_done),
        .reg_bus_request           (reg_bus_request),
        .reg_bus_write             (reg_bus_write),
        .reg_bus_address           (reg_bus_address),
        .reg_bus_write_data        (reg_bus_write_data),
        .slot_array_reg_done       (slot_array_reg_done),
        .slot_array_reg_read_data  (slot_array_reg_read_data),
        .alloc_fifo_valid          (alloc_fifo_valid),
        .alloc_fifo_ready          (alloc_fifo_ready),
        .alloc_fifo_data           (alloc_fifo_data[22:0]),
        .load_request_valid        (load_request_valid),
        .load_request_slot         (load_request_slot),
        .load_request_tcont        (load_request_tcont),
        .load_response_valid       (load_response_valid),
        .load_response_successor   (load_response_successor),
        .load_word_valid           (load_word_valid),
        .load_word_queue           (load_word_queue),
        .load_word                 (load_word),
        .owner_enqueue_valid       (owner_enqueue_valid),
        .owner_enqueue_set         (owner_enqueue_set),
        .owner_enqueue_id          (owner_enqueue_id),
        .owner_enqueue_queue       (owner_enqueue_queue),
        .owner_enqueue_index       (owner_enqueue_index),
        .owner_enqueue_descriptor  (owner_enqueue_descriptor),
        .owner_config_valid        (owner_config_valid),
        .owner_config_set          (owner_config_set),
        .owner_config_id           (owner_config_id),
        .owner_config_queue        (owner_config_queue),
        .owner_config_threshold    (owner_config_threshold),
        .owner_config_class        (owner_config_class),
        .owner_read_id             (owner_read_id),
        .owner_read_queue          (owner_read_queue),
        .slot_read_count           (slot_read_count),
        .slot_read_threshold       (slot_read_threshold),
        .slot_read_class           (slot_read_class),
        .slot_link_valid           (slot_link_valid),
        .slot_link_tail            (slot_link_tail),
        .slot_link_next            (slot_link_next),
        .slot_refill_valid         (slot_refill_valid),
        .slot_refill_ready         (slot_refill_ready),
        .slot_refill_index         (slot_refill_index),
        .slot_refill_tag           (slot_refill_tag),
        .slot_refill_urgent        (slot_refill_urgent),
        .refill_response_valid     (refill_response_valid),
        .refill_response_set       (refill_response_set),
        .refill_response_tag       (refill_response_tag),
        .refill_response_descriptor(refill_response_descriptor),
        .refill_response_next      (refill_response_next),
        .standby_free              (standby_free),
        .standby_set               (standby_set),
        .copy_request_valid        (copy_request_valid),
        .copy_request_slot         (copy_request_slot),
        .copy_request_tcont        (copy_request_tcont),
        .copy_request_set          (copy_request_set),
        .copy_grant                (copy_grant),
        .copy_valid                (copy_valid),
        .copy_last                 (copy_last),
        .copy_set                  (copy_set),
        .copy_allocation           (copy_allocation),
        .copy_records              (copy_records),
        .release_request_tcont     (release_request_tcont),
        .release_grant             (release_grant),
        .release_handover          (release_handover),
        .release_slot              (release_slot),
        .return_valid              (return_valid),
        .return_queue              (return_queue),
        .return_record             (return_record)
    );

    tm_scheduler #(
        .NUM_SLOTS(NUM_SLOTS)
    ) u_scheduler (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .core_mode_xgs             (core_mode_xgs),
        .start_strobe              (start_strobe),
        .alloc_valid               (alloc_valid),
        .alloc_ready               (alloc_ready),
        .count_alloc_error         (count_alloc_error),
        .allocation_idle           (allocation_idle),
        .dbru_request_valid        (dbru_request_valid),
        .dbru_request_tcont        (dbru_request_tcont),
        .start_taken               (start_taken),
        .start_dbru                (start_dbru),
        .start_tcont               (start_tcont),
        .builder_ready             (builder_ready),
        .decision_valid            (decision_valid),
        .decision_handle           (decision_handle),
        .decision_offset           (decision_offset),
        .decision_payload          (decision_payload),
        .decision_pad              (decision_pad),
        .decision_tcont            (decision_tcont),
        .decision_queue            (decision_queue),
        .decision_port             (decision_port),
        .decision_last_fragment    (decision_last_fragment),
        .allocation_end            (allocation_end),
        .allocation_end_empty      (allocation_end_empty),
        .allocation_end_tcont      (allocation_end_tcont),
        .pick_drop_valid           (pick_drop_valid),
        .pick_drop_ready           (pick_drop_ready),
        .pick_drop_handle          (pick_drop_handle),
        .pick_stat_drop_valid      (pick_stat_drop_valid),
        .pick_stat_drop_ready      (pick_stat_drop_ready),
        .pick_stat_drop_queue      (pick_stat_drop_queue),
        .tx_stat_valid             (tx_stat_valid),
        .tx_stat_ready             (tx_stat_ready),
        .tx_stat_queue             (tx_stat_queue),
        .tx_stat_packets           (tx_stat_packets),
        .tx_stat_bytes             (tx_stat_bytes),
        .occupancy_sub_valid       (occupancy_sub_valid),
        .occupancy_sub_tcont       (occupancy_sub_tcont),
        .occupancy_sub_bytes       (occupancy_sub_bytes),
        .standby_free              (standby_free),
        .standby_set               (standby_set),
        .copy_valid                (copy_valid),
        .copy_last                 (copy_last),
        .copy_set                  (copy_set),
        .copy_allocation           (copy_allocation),
        .copy_records              (copy_records),
        .owner_enqueue_valid       (owner_enqueue_valid),
        .owner_enqueue_set         (owner_enqueue_set),
        .owner_enqueue_id          (owner_enqueue_id),
        .owner_enqueue_queue       (owner_enqueue_queue),
        .owner_enqueue_index       (owner_enqueue_index),
        .owner_enqueue_descriptor  (owner_enqueue_descriptor),
        .owner_config_valid        (owner_config_valid),
        .owner_config_set          (owner_config_set),
        .owner_config_id           (owner_config_id),
        .owner_config_queue        (owner_config_queue),
        .owner_config_threshold    (owner_config_threshold),
        .owner_config_class        (owner_config_class),
        .owner_read_id             (owner_read_id),
        .owner_read_queue          (owner_read_queue),
        .set_read_count            (set_read_count),
        .set_read_threshold        (set_read_threshold),
        .set_read_class            (set_read_class),
        .set_link_valid            (set_link_valid),
        .set_link_tail             (set_link_tail),
        .set_link_next             (set_link_next),
        .free_valid                (free_valid),
        .free_index                (free_index),
        .free_hold                 (free_hold),
        .set_refill_valid          (set_refill_valid),
        .set_refill_index          (set_refill_index),
        .set_refill_tag            (set_refill_tag),
        .refill_response_valid     (refill_response_valid),
        .refill_response_set       (refill_response_set),
        .refill_response_tag       (refill_response_tag),
        .refill_response_descriptor(refill_response_descriptor),
        .refill_response_next      (refill_response_next),
        .chase_epoch               (chase_epoch),
        .chase_credit              (chase_credit),
        .chase_credit_last         (chase_credit_last),
        .chase_credit_start        (chase_credit_start),
        .chase_credit_index        (chase_credit_index),
        .chase_response_valid      (chase_response_valid),
        .chase_response_list       (chase_response_list),
        .chase_response_epoch      (chase_response_epoch),
        .chase_response_descriptor (chase_response_descriptor),
        .chase_response_next       (chase_response_next),
        .release_request_valid     (release_request_valid),
        .release_request_set       (release_request_set),
        .release_request_tcont     (release_request_tcont),
        .release_grant             (release_grant),
        .return_valid              (return_valid),
        .return_queue              (return_queue),
        .return_record             (return_record)
    );

    // Commands, DBRu and statistics

    tm_header_builder u_header_builder (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .core_mode_xgs         (core_mode_xgs),
        .ports_open            (ports_open),
        .builder_ready         (builder_ready),
        .decision_valid        (decision_valid),
        .decision_handle       (decision_handle),
        .decision_offset       (decision_offset),
        .decision_payload      (decision_payload),
        .decision_pad          (decision_pad),
        .decision_tcont        (decision_tcont),
        .decision_queue        (decision_queue),
        .decision_port         (decision_port),
        .decision_last_fragment(decision_last_fragment),
        .allocation_end        (allocation_end),
        .allocation_end_empty  (allocation_end_empty),
        .allocation_end_tcont  (allocation_end_tcont),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_data              (cmd_data)
    );

    tm_occupancy u_occupancy (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .ports_open             (ports_open),
        .occupancy_add_valid    (occupancy_add_valid),
        .occupancy_add_tcont    (occupancy_add_tcont),
        .occupancy_add_bytes    (occupancy_add_bytes),
        .occupancy_sub_valid    (occupancy_sub_valid),
        .occupancy_sub_tcont    (occupancy_sub_tcont),
        .occupancy_sub_bytes    (occupancy_sub_bytes),
        .dbru_request_valid     (dbru_request_valid),
        .dbru_request_tcont     (dbru_request_tcont),
        .dbru_valid             (dbru_valid),
        .dbru_data              (dbru_data),
        .reg_bus_request        (reg_bus_request),
        .reg_bus_write          (reg_bus_write),
        .reg_bus_address        (reg_bus_address),
        .occupancy_reg_done     (occupancy_reg_done),
        .occupancy_reg_read_data(occupancy_reg_read_data)
    );

    tm_statistics u_statistics (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .statistics_init_done    (statistics_init_done),
        .enqueue_stat_drop_valid (enqueue_stat_drop_valid),
        .enqueue_stat_drop_ready (enqueue_stat_drop_ready),
        .enqueue_stat_drop_queue (enqueue_stat_drop_queue),
        .pick_stat_drop_valid    (pick_stat_drop_valid),
        .pick_stat_drop_ready    (pick_stat_drop_ready),
        .pick_stat_drop_queue    (pick_stat_drop_queue),
        .tx_stat_valid           (tx_stat_valid),
        .tx_stat_ready           (tx_stat_ready),
        .tx_stat_queue           (tx_stat_queue),
        .tx_stat_packets         (tx_stat_packets),
        .tx_stat_bytes           (tx_stat_bytes),
        .reg_bus_request         (reg_bus_request),
        .reg_bus_write           (reg_bus_write),
        .reg_bus_address         (reg_bus_address),
        .statistics_reg_done     (statistics_reg_done),
        .statistics_reg_read_data(statistics_reg_read_data)
    );

    // Register port and mode

    tm_registers u_registers (
        .reg_clk                  (register_clk),
        .reg_rst_n                (register_rst_n),
        .core_port_rst_n          (core_rst_n),
        .test_mode                (test_mode),
        .reg_req                  (reg_req),
        .reg_we                   (reg_we),
        .reg_addr                 (reg_addr),
        .reg_wdata                (reg_wdata),
        .reg_ack                  (reg_ack),
        .reg_rdata                (reg_rdata),
        .clk                      (clk),
        .rst_n                    (rst_n),
        .core_ready               (core_ready),
        .reg_bus_request          (reg_bus_request),
        .reg_bus_write            (reg_bus_write),
        .reg_bus_address          (reg_bus_address),
        .reg_bus_write_data       (reg_bus_write_data),
        .classifier_reg_done      (classifier_reg_done),
        .classifier_reg_read_data (classifier_reg_read_data),
        .queue_table_reg_done     (queue_table_reg_done),
        .queue_table_reg_read_data(queue_table_reg_read_data),
        .slot_array_reg_done      (slot_array_reg_done),
        .slot_array_reg_read_data (slot_array_reg_read_data),
        .statistics_reg_done      (statistics_reg_done),
        .statistics_reg_read_data (statistics_reg_read_data),
        .occupancy_reg_done       (occupancy_reg_done),
        .occupancy_reg_read_data  (occupancy_reg_read_data),
        .count_drop_miss          (count_drop_miss),
        .count_drop_length        (count_drop_length),
        .count_drop_port          (count_drop_port),
        .count_alloc_error        (count_alloc_error),
        .core_mode_xgs            (core_mode_xgs),
        .mode_change_busy         (mode_change_busy),
        .free_descriptors         (free_descriptors)
    );

    tm_mode_control #(
        .INIT_UNITS(4)
    ) u_mode_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .pon_mode_xgs    (pon_mode_xgs),
        .xgs_active      (xgs_active),
        .gpon_active     (gpon_active),
        .allocation_idle (allocation_idle),
        .init_done       ({statistics_init_done, linked_list_init_done, queue_table_init_done, slot_array_init_done}),
        .clock_select_xgs(clock_select_xgs),
        .core_mode_xgs   (core_mode_xgs),
        .ports_open      (ports_open),
        .recompute       (recompute),
        .core_ready      (core_ready),
        .mode_change_busy(mode_change_busy)
    );

    // Scan chains are stitched in the layout flow, which rewires scan_in and scan_out
    assign scan_out = '0;

endmodule
