// APB slave and crossings

module dpb_apb (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_side_rst_n,
  input  logic        apb_cross_rst_n,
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
  input  logic        core_cross_rst_n,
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
  logic        response_seen;
  logic        response_match;
  logic        arrived;
  logic [31:0] read_data;
  logic        read_error;

  // core side state
  logic        request_seen;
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
  assign launch = setup && core_ready;

  // Run the access on the APB reset alone, so that a core reset fails the
  // access instead of abandoning it. Every decision here reads each flop of
  // the crossing group once, because that group can clear at any moment, and
  // ok together with fail still makes an error response.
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
      fail <= orphan || (setup && !core_ready) || (pending && !arrived && !core_ready);
    end
  end

  // send the request toggle
  always_ff @(posedge apb_clk or negedge apb_cross_rst_n) begin
    if (!apb_cross_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      arrived <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ launch;
      waiting <= launch || (waiting && !response_match);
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
    .rst_n (apb_cross_rst_n),
    .d     (response_toggle),
    .q     (response_seen)
  );

  assign response_match = waiting && (response_seen == request_toggle);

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
    .rst_n (apb_cross_rst_n),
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
    .rst_n (core_cross_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // Take a new request only when the registers have answered the last one,
  // which after a reset of the APB side alone may still be in progress.
  assign take = (request_seen != taken_toggle) && !accept && !req_valid && !outstanding;
  assign deliver = rsp_valid && owed;

  // Register the request pulse once more on the core reset, so that a
  // crossing reset in its cycle gives every register the same view. The
  // core-ready flag rises one edge after the crossing reset, which is released
  // with the core reset or later, and takes two more edges of apb_clk.
  always_ff @(posedge clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      taken_toggle <= 1'b0;
      accept <= 1'b0;
      owed <= 1'b0;
      response_toggle <= 1'b0;
      core_alive <= 1'b0;
    end else begin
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
  // request, after a crossing reset, is dropped here.
  always_ff @(posedge clk) begin
    if (deliver) begin
      response_rdata <= rsp_rdata;
      response_error <= rsp_error;
    end
  end

endmodule
