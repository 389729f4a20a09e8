// APB slave and crossings

module dpb_apb (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_side_rst_n,
  input  logic        apb_peer_up,
  input  logic        apb_crossing_rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_peer_up,
  input  logic        core_crossing_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // APB side state
  logic        core_ready;
  logic        core_open;
  logic        pending;
  logic        ok;
  logic        fail;
  logic        idle;
  logic        setup;
  logic        orphan;
  logic        launch;
  logic        request_toggle;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;
  logic        waiting;
  logic        response_synced;
  logic        response_seen;
  logic        response_stable;
  logic        response_match;
  logic        arrived;
  logic [31:0] read_data;
  logic        read_error;

  // core side state
  logic        request_synced;
  logic        request_seen;
  logic        request_stable;
  logic        taken_toggle;
  logic        take;
  logic        accept;
  logic        owed;
  logic        outstanding;
  logic        deliver;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_alive;

  // decode the APB phases
  assign idle = !pending && !ok && !fail;
  assign setup = apb_sel && !apb_enable && idle;
  assign orphan = apb_sel && apb_enable && idle;
  assign core_open = core_ready && apb_peer_up;
  assign launch = setup && core_open;

  // Run the access on the APB reset alone, so that a core reset fails the
  // access instead of abandoning it. While the core's reset is seen, nothing
  // is launched or taken, and an access in progress fails.
  always_ff @(posedge apb_clk or negedge apb_side_rst_n) begin
    if (!apb_side_rst_n) begin
      pending <= 1'b0;
      ok <= 1'b0;
      fail <= 1'b0;
    end else if (ok || fail) begin
      pending <= 1'b0;
      ok <= 1'b0;
      fail <= 1'b0;
    end else begin
      pending <= pending || launch;
      ok <= pending && arrived;
      fail <= orphan || (setup && !core_open) || (pending && !arrived && !core_open);
    end
  end

  // Send the request toggle and decide on the response. The response passes
  // two registers after its synchronizer, so that a toggle cleared by a core
  // reset reaches arrived only after apb_peer_up has blocked it.
  always_ff @(posedge apb_clk or negedge apb_crossing_rst_n) begin
    if (!apb_crossing_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      response_seen <= 1'b0;
      response_stable <= 1'b0;
      arrived <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ launch;
      waiting <= launch || (waiting && !response_match);
      response_seen <= response_synced;
      response_stable <= response_seen;
      arrived <= response_match;
    end
  end

  // Hold the request without a reset, so that a reset of the APB side can
  // never change a word that the core is taking.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      request_write <= apb_write;
      request_addr <= apb_addr[11:2];
      request_wdata <= apb_wdata;
    end
  end

  // receive the response toggle
  dpb_sync u_response_sync (
    .clk   (apb_clk),
    .rst_n (apb_crossing_rst_n),
    .d     (response_toggle),
    .q     (response_synced)
  );

  assign response_match = waiting && (response_stable == request_toggle) && apb_peer_up;

  // take the held response
  always_ff @(posedge apb_clk) begin
    if (response_match) begin
      read_data <= response_rdata;
      read_error <= response_error;
    end
  end

  // receive the core-ready flag
  dpb_sync u_ready_sync (
    .clk   (apb_clk),
    .rst_n (apb_crossing_rst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  // drive the APB response
  assign apb_ready = ok || fail;
  assign apb_slverr = fail || (ok && read_error);
  assign apb_rdata = {32{ok && !fail}} & read_data;

  // receive the request toggle
  dpb_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_crossing_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Take a new request only when the registers have answered the last one,
  // which after a reset of the APB side alone may still be in progress.
  // While the APB reset is seen, nothing is taken and no answer is sent.
  assign take = (request_stable != taken_toggle) && !accept && !req_valid && !outstanding && core_peer_up;
  assign deliver = rsp_valid && owed && core_peer_up;

  // The request passes two registers after its synchronizer, so that a
  // toggle cleared by an APB reset reaches accept only after core_peer_up has
  // blocked it. accept is registered once more on the core reset.
  always_ff @(posedge clk or negedge core_crossing_rst_n) begin
    if (!core_crossing_rst_n) begin
      request_seen <= 1'b0;
      request_stable <= 1'b0;
      taken_toggle <= 1'b0;
      accept <= 1'b0;
      owed <= 1'b0;
      response_toggle <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      request_seen <= request_synced;
      request_stable <= request_seen;
      taken_toggle <= taken_toggle ^ take;
      accept <= take;
      owed <= accept || (owed && !rsp_valid);
      response_toggle <= response_toggle ^ deliver;
      core_alive <= 1'b1;
    end
  end

  // present the request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      req_valid <= accept;
      outstanding <= (req_valid || outstanding) && !rsp_valid;
    end
  end

  assign req_write = request_write;
  assign req_addr = request_addr;
  assign req_wdata = request_wdata;

  // Hold the response without a reset. A response that no longer has its
  // request, after an APB reset, is dropped here.
  always_ff @(posedge clk) begin
    if (deliver) begin
      response_rdata <= rsp_rdata;
      response_error <= rsp_error;
    end
  end

endmodule
