// ============================================================================
// apb_registers.sv : APB register port with core_clk handshake
// ============================================================================

module apb_registers (
  input  logic        apb_clk,
  input  logic        rst_apb_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        rst_core_n,
  output logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ev_flit,
  input  logic        ev_crc,
  input  logic [1:0]  ev_fec_corrected,
  input  logic [1:0]  ev_fec_failed,
  input  logic [3:0]  ev_skp_add,
  input  logic [3:0]  ev_skp_drop,
  input  logic [6:0]  ev_error,
  input  logic [3:0]  st_locked,
  input  logic [3:0]  st_idle,
  input  logic [3:0]  st_ready,
  input  logic        st_rx_ready,
  input  logic [1:0]  st_eq_phase,
  input  logic        st_rx_idle,
  input  logic [6:0]  st_store_count,
  input  logic [15:0] st_eq_preset,

  output logic        ctrl_enable,
  output logic [1:0]  ctrl_width,
  output logic        ctrl_reverse
);

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID            = 10'h000;
  localparam logic [9:0]  ADDRESS_CTRL          = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS        = 10'h002;
  localparam logic [9:0]  ADDRESS_ERROR         = 10'h003;
  localparam logic [9:0]  ADDRESS_FLIT_COUNT    = 10'h004;
  localparam logic [9:0]  ADDRESS_CRC_COUNT     = 10'h005;
  localparam logic [9:0]  ADDRESS_FEC_CORRECTED = 10'h006;
  localparam logic [9:0]  ADDRESS_FEC_FAILED    = 10'h007;
  localparam logic [9:0]  ADDRESS_SKP_ADDED     = 10'h008;
  localparam logic [9:0]  ADDRESS_SKP_DROPPED   = 10'h009;
  localparam logic [9:0]  ADDRESS_EQ_PRESET     = 10'h00A;

  localparam logic [31:0] ID_VALUE              = 32'h4F50_4353;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic apb_rst_n;
  logic core_up;

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The core reset also resets the apb side state machine, through its own
  // synchronizer on apb_clk. Its release comes well after the core domain's
  // own release, so no request reaches a core side that is still in reset.
  reset_sync u_core_reset_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic        access_request;
  logic [9:0]  access_address;
  logic        access_write;
  logic [6:0]  access_wdata;
  logic        access_acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        acknowledge_seen;
  logic        busy;
  logic        start;

  sync_bit u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // A new request waits until the previous acknowledge has fallen, which
  // also covers a handshake left open by an apb reset.
  assign start = apb_psel & ~apb_pready & ~busy & core_up & ~acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      access_request <= 1'b0;
      busy           <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'h0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!core_up) begin
        access_request <= 1'b0;
        busy           <= 1'b0;
        if (apb_psel && apb_penable && !apb_pready) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= 32'h0;
        end
      end else if (start) begin
        access_request <= 1'b1;
        busy           <= 1'b1;
      end else if (busy && acknowledge_seen) begin
        access_request <= 1'b0;
        busy           <= 1'b0;
        apb_pready     <= 1'b1;
        apb_pslverr    <= response_error;
        apb_prdata     <= (access_write || response_error) ? 32'h0 : response_data;
      end
    end
  end

  // Request payload, held until the acknowledge
  always_ff @(posedge apb_clk) begin
    if (apb_rst_n && start) begin
      access_address <= apb_paddr[11:2];
      access_write   <= apb_pwrite;
      access_wdata   <= apb_pwdata[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Core side handshake
  // --------------------------------------------------------------------------

  logic request_seen;
  logic request_armed;
  logic perform;

  sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  // After a core reset the request must be seen low once before an access
  // is performed, so a request raised before the reset is never executed.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      request_armed <= 1'b0;
    else if (!request_seen)
      request_armed <= 1'b1;
  end

  // The request payload is copied into core_clk registers before it is
  // decoded, so the crossing is a plain register-to-register path.
  logic       payload_taken;
  logic [9:0] core_address;
  logic       core_write;
  logic [6:0] core_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !request_seen)
      payload_taken <= 1'b0;
    else if (request_armed)
      payload_taken <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (request_seen && !payload_taken) begin
      core_address <= access_address;
      core_write   <= access_write;
      core_wdata   <= access_wdata;
    end
  end

  assign perform = payload_taken & ~access_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      access_acknowledge <= 1'b0;
    else if (perform)
      access_acknowledge <= 1'b1;
    else if (!request_seen)
      access_acknowledge <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------

  logic [3:0]       ctrl;
  logic [6:0]       error_flags;
  logic [31:0]      flit_count;
  logic [31:0]      crc_count;
  logic [31:0]      fec_corrected_count;
  logic [31:0]      fec_failed_count;
  logic [3:0][7:0]  skp_added_count;
  logic [3:0][7:0]  skp_dropped_count;

  logic write_ctrl;
  logic write_error;

  assign write_ctrl  = perform & core_write & (core_address == ADDRESS_CTRL);
  assign write_error = perform & core_write & (core_address == ADDRESS_ERROR);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ctrl <= 4'h0;
    else if (write_ctrl)
      ctrl <= core_wdata[3:0];
  end

  assign ctrl_enable  = ctrl[0];
  assign ctrl_width   = ctrl[2:1];
  assign ctrl_reverse = ctrl[3];

  // An event in the cycle of a clear keeps its bit set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      error_flags <= 7'h0;
    else
      error_flags <= (error_flags & ~(write_error ? core_wdata : 7'h0)) | ev_error;
  end

  // Event counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flit_count          <= 32'h0;
      crc_count           <= 32'h0;
      fec_corrected_count <= 32'h0;
      fec_failed_count    <= 32'h0;
      skp_added_count     <= '0;
      skp_dropped_count   <= '0;
    end else begin
      flit_count          <= flit_count + 32'(ev_flit);
      crc_count           <= crc_count + 32'(ev_crc);
      fec_corrected_count <= fec_corrected_count + 32'(ev_fec_corrected);
      fec_failed_count    <= fec_failed_count + 32'(ev_fec_failed);
      for (int n = 0; n < 4; n++) begin
        skp_added_count[n]   <= skp_added_count[n] + 8'(ev_skp_add[n]);
        skp_dropped_count[n] <= skp_dropped_count[n] + 8'(ev_skp_drop[n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux and response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    mapped     = 1'b1;
    read_value = 32'h0;
    case (core_address)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_CTRL:          read_value = {28'h0, ctrl};
      ADDRESS_STATUS:        read_value = {9'h0, st_store_count, st_rx_idle, st_eq_phase, st_rx_ready,
                                           st_ready, st_idle, st_locked};
      ADDRESS_ERROR:         read_value = {25'h0, error_flags};
      ADDRESS_FLIT_COUNT:    read_value = flit_count;
      ADDRESS_CRC_COUNT:     read_value = crc_count;
      ADDRESS_FEC_CORRECTED: read_value = fec_corrected_count;
      ADDRESS_FEC_FAILED:    read_value = fec_failed_count;
      ADDRESS_SKP_ADDED:     read_value = skp_added_count;
      ADDRESS_SKP_DROPPED:   read_value = skp_dropped_count;
      ADDRESS_EQ_PRESET:     read_value = {16'h0, st_eq_preset};
      default:               mapped     = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (perform) begin
      response_data  <= read_value;
      response_error <= ~mapped;
    end
  end

endmodule
