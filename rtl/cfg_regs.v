// Configuration registers

module cfg_regs (
  input         clk,
  input         rst_n,
  input         bridge_rst_n,
  input         test_enable,
  input         bridge_req,
  input         bridge_write,
  input  [7:0]  bridge_addr,
  input  [31:0] bridge_wdata,
  output        core_ack,
  output [31:0] core_rdata,
  input         settings_load,
  input  [1:0]  settings_slot,
  output [87:0] settings,
  input         count_event,
  input         count_drop,
  input         count_broken,
  output reg    jet_enable
);

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_CONTROL = 8'h01;
  localparam [7:0] ADDRESS_MASK_THRESHOLD = 8'h02;
  localparam [7:0] ADDRESS_JET_THRESHOLD = 8'h03;
  localparam [7:0] ADDRESS_EVENT_COUNT = 8'h04;
  localparam [7:0] ADDRESS_DROP_COUNT = 8'h05;
  localparam [7:0] ADDRESS_BROKEN_COUNT = 8'h06;
  localparam [31:0] DESIGN_ID = 32'h474A4603;

  // Synchronize the bridge request
  wire request;

  sync_2ff request_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (request)
  );

  // Synchronize the configuration reset
  wire bridge_released;

  sync_2ff bridge_reset_sync (
    .clk (clk),
    .d   (bridge_rst_n),
    .q   (bridge_released)
  );

  // Wait for the bridge's reset
  // The bridge's request holds its power-up value until the configuration reset acts, so an
  // access is taken only once that reset has been released and the request has been seen low.
  // A core reset leaves the flag, so a request made during a core reset alone is still served.
  reg bridge_ready;

  always @(posedge clk)
    if (!bridge_released)
      bridge_ready <= 1'b0;
    else if (!request)
      bridge_ready <= 1'b1;

  // Take a new access only outside reset
  reg  acknowledge;
  wire access = request && !acknowledge && rst_n && bridge_ready;
  wire write_access = access && bridge_write;

  // Registers
  reg       flow_enable;
  reg       mask_enable;
  reg [9:0] mask_threshold;
  reg [9:0] jet_threshold;

  always @(posedge clk)
    if (!rst_n) begin
      flow_enable <= 1'b1;
      mask_enable <= 1'b1;
      jet_enable <= 1'b1;
      mask_threshold <= 10'd20;
      jet_threshold <= 10'd20;
    end else if (write_access) begin
      case (bridge_addr)
        ADDRESS_CONTROL: begin
          flow_enable <= bridge_wdata[0];
          mask_enable <= bridge_wdata[1];
          jet_enable <= bridge_wdata[2];
        end
        ADDRESS_MASK_THRESHOLD:
          mask_threshold <= bridge_wdata[9:0];
        ADDRESS_JET_THRESHOLD:
          jet_threshold <= bridge_wdata[9:0];
        default: ;
      endcase
    end

  // Counters
  reg [31:0] event_count;
  reg [31:0] drop_count;
  reg [31:0] broken_count;

  always @(posedge clk)
    if (!rst_n) begin
      event_count <= 32'd0;
      drop_count <= 32'd0;
      broken_count <= 32'd0;
    end else begin
      if (count_event)
        event_count <= event_count + 32'd1;
      if (count_drop)
        drop_count <= drop_count + 32'd1;
      if (count_broken)
        broken_count <= broken_count + 32'd1;
    end

  // Select read data
  reg [31:0] read_value;

  always @(*)
    case (bridge_addr)
      ADDRESS_ID: read_value = DESIGN_ID;
      ADDRESS_CONTROL: read_value = {29'd0, jet_enable, mask_enable, flow_enable};
      ADDRESS_MASK_THRESHOLD: read_value = {22'd0, mask_threshold};
      ADDRESS_JET_THRESHOLD: read_value = {22'd0, jet_threshold};
      ADDRESS_EVENT_COUNT: read_value = event_count;
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_BROKEN_COUNT: read_value = broken_count;
      default: read_value = 32'd0;
    endcase

  // Acknowledge and read data
  // These hold through a core reset until the request falls, so they are
  // cleared by the synchronized request instead of the reset.
  reg [31:0] read_data;

  always @(posedge clk)
    if (!request) begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else if (access) begin
      acknowledge <= 1'b1;
      read_data <= bridge_write ? 32'd0 : read_value;
    end

  // Settings file
  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : entry
      wire       load = settings_load && (settings_slot == i);
      wire       gated_clk;
      reg [21:0] value;

      clock_gate settings_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        if (!rst_n)
          value <= {10'd20, 10'd20, 1'b1, 1'b1};
        else
          value <= {jet_threshold, mask_threshold, mask_enable, flow_enable};

      assign settings[22*i+21:22*i] = value;
    end
  endgenerate

  assign core_ack = acknowledge;
  assign core_rdata = read_data;

endmodule
