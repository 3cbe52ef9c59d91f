// Register port bridge

module cfg_bridge (
  input         clk,
  input         rst_n,
  input         cfg_req,
  input         cfg_write,
  input  [7:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  output        bridge_req,
  output        bridge_write,
  output [7:0]  bridge_addr,
  output [31:0] bridge_wdata,
  input         core_ack,
  input  [31:0] core_rdata
);

  localparam IDLE = 2'd0;
  localparam REQUEST = 2'd1;
  localparam ACKNOWLEDGE = 2'd2;

  // Synchronize the core acknowledge
  wire core_ack_sync;

  sync_2ff acknowledge_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // Start an access once the core acknowledge is low
  // A request that was acknowledged stays marked until cfg_req is seen low. The bridge's reset
  // leaves the mark, so a request held through a configuration reset is not run a second time.
  reg [1:0] state;
  reg       request_answered;
  wire      start_access = (state == IDLE) && cfg_req && !core_ack_sync && !request_answered;
  wire      raise_ack = rst_n && (state == REQUEST) && core_ack_sync;

  // Hold the access for the core
  reg        request_write;
  reg [7:0]  request_addr;
  reg [31:0] request_wdata;

  always @(posedge clk)
    if (start_access) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end

  // Mark the acknowledged request
  always @(posedge clk)
    if (!cfg_req)
      request_answered <= 1'b0;
    else if (raise_ack)
      request_answered <= 1'b1;

  // Handshake state
  reg        request;
  reg        acknowledge;
  reg [31:0] read_data;

  always @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else begin
      case (state)
        IDLE:
          if (start_access) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        REQUEST:
          if (raise_ack) begin
            state <= ACKNOWLEDGE;
            request <= 1'b0;
            acknowledge <= 1'b1;
            read_data <= request_write ? 32'd0 : core_rdata;
          end
        default:
          if (!cfg_req) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            read_data <= 32'd0;
          end
      endcase
    end

  assign cfg_ack = acknowledge;
  assign cfg_rdata = read_data;
  assign bridge_req = request;
  assign bridge_write = request_write;
  assign bridge_addr = request_addr;
  assign bridge_wdata = request_wdata;

endmodule
