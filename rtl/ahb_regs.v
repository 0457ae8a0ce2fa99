// AHB-Lite slave of Kearsarge-RX and its bridge into core_clk. CONFIG, MARKER and HSTATUS live in hclk and
// answer with no wait state. Every other register and the SRAM window go to the core as a toggle request whose
// address, data and configuration stay in hclk registers until the core toggles its acknowledge back with the
// read data. The core side keeps the working copy of the configuration and the core status registers, and hands
// window, LOAD, SWITCH_SYMBOL and COEF accesses to the coefficient controller.

module ahb_regs (
  // AHB-Lite, hclk
  input             hclk,
  input             hresetn,
  input             hsel,
  input      [11:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output     [31:0] hrdata,
  output            hreadyout,
  output            hresp,
  input             core_in_reset,

  // core_clk
  input             core_clk,
  input             core_rst,
  input             host_reset,
  input             scan_en,
  input             locked,
  input             advance,
  input      [2:0]  sticky_events,
  input      [3:0]  switch_pending,
  input             copy_busy,
  input             lms_pending,
  input      [31:0] lms_symbol,
  output reg [31:0] marker,
  output reg [3:0]  lms_enable,
  output reg [3:0]  lms_mu,
  output reg        lms_apply,

  // coefficient controller
  output reg        access_request,
  output reg        access_write,
  output reg [9:0]  access_address,
  output reg [31:0] access_write_data,
  input             access_done,
  input      [31:0] access_read_data
);

  // Word addresses, haddr[11:2]
  localparam [9:0] CONFIG_WORD       = 10'h200;
  localparam [9:0] MARKER_WORD       = 10'h201;
  localparam [9:0] HSTATUS_WORD      = 10'h202;
  localparam [9:0] APPLY_WORD        = 10'h203;
  localparam [9:0] LOAD_WORD         = 10'h204;
  localparam [9:0] STATUS_WORD       = 10'h205;
  localparam [9:0] STICKY_WORD       = 10'h206;
  localparam [9:0] SYMBOL_COUNT_WORD = 10'h207;
  localparam [9:0] LMS_SYMBOL_WORD   = 10'h208;

  localparam [31:0] MARKER_DEFAULT = 32'hD86C_2793;
  localparam [3:0]  MU_DEFAULT     = 4'd4;

  // Slave states: bit 0 holds hreadyout low, bit 1 drives hresp
  localparam [2:0] SLAVE_IDLE         = 3'b000;
  localparam [2:0] SLAVE_CORE_WAIT    = 3'b001;
  localparam [2:0] SLAVE_ERROR_SECOND = 3'b010;
  localparam [2:0] SLAVE_ERROR_FIRST  = 3'b011;
  localparam [2:0] SLAVE_CORE_WRITE   = 3'b101;

  localparam [1:0] BRIDGE_IDLE   = 2'd0;
  localparam [1:0] BRIDGE_DECODE = 2'd1;
  localparam [1:0] BRIDGE_ACCESS = 2'd2;

  reg  [2:0]  slave_state;
  reg  [3:0]  config_lms_enable;
  reg  [3:0]  config_mu;
  reg  [31:0] config_marker;
  reg         core_reset_seen;
  reg         write_config;
  reg         write_marker;
  reg         write_hstatus;
  reg         read_config;
  reg         read_marker;
  reg         read_hstatus;
  reg         read_core;
  reg         request_toggle;
  reg         request_valid;
  reg  [9:0]  request_address;
  reg         request_write;
  reg  [31:0] request_data;
  reg  [7:0]  request_config;
  reg         acknowledge_seen;
  reg  [31:0] read_response;
  wire        acknowledge_sync;

  reg  [1:0]  bridge_state;
  reg         request_seen;
  reg         request_live;
  reg  [7:0]  access_config;
  reg         acknowledge_toggle;
  reg  [31:0] response_data;
  reg         config_update;
  reg         config_reset;
  reg  [2:0]  sticky;
  reg         locked_previous;
  reg  [31:0] symbol_count;
  wire        request_sync;
  wire        config_clock;

  // hclk side

  // Address phase decode
  wire [9:0] word = haddr[11:2];
  wire transfer = hsel & hready & (htrans == 2'b10 | htrans == 2'b11);
  wire word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  wire select_window       = ~haddr[11];
  wire select_config       = word == CONFIG_WORD;
  wire select_marker       = word == MARKER_WORD;
  wire select_hstatus      = word == HSTATUS_WORD;
  wire select_apply        = word == APPLY_WORD;
  wire select_load         = word == LOAD_WORD;
  wire select_status       = word == STATUS_WORD;
  wire select_sticky       = word == STICKY_WORD;
  wire select_symbol_count = word == SYMBOL_COUNT_WORD;
  wire select_lms_symbol   = word == LMS_SYMBOL_WORD;
  wire select_switch       = word[9:2] == 8'h83;
  wire select_coef         = word[9:6] == 4'h9;

  wire read_only = select_status | select_symbol_count | select_lms_symbol | select_switch | select_coef;
  wire write_only = select_apply | select_load;
  wire mapped = select_window | select_config | select_marker | select_hstatus | select_sticky | read_only | write_only;

  // Reads of APPLY and LOAD are answered here with zero
  wire core_side = select_window | select_sticky | read_only | (write_only & hwrite);

  // A request is sent only while the core is seen out of reset. Near the end of a reset the core may already
  // be running, and its late answer to such a request could complete the next transfer.
  wire transfer_error = ~word_access | ~mapped | (hwrite & read_only) | (core_side & core_in_reset);
  wire accepted = transfer & ~transfer_error;

  // Reads go to the core at once, writes one cycle later with hwdata
  wire issue_read = accepted & core_side & ~hwrite;
  wire issue_write = (slave_state == SLAVE_CORE_WRITE) & ~core_in_reset;

  wire acknowledge_arrived = acknowledge_sync ^ acknowledge_seen;

  assign hreadyout = ~slave_state[0];
  assign hresp = slave_state[1];

  // Slave state
  always @(posedge hclk) begin
    if (!hresetn) begin
      slave_state <= SLAVE_IDLE;
    end else begin
      case (slave_state)
        SLAVE_IDLE, SLAVE_ERROR_SECOND: begin
          if (transfer & transfer_error)
            slave_state <= SLAVE_ERROR_FIRST;
          else if (accepted & core_side)
            slave_state <= hwrite ? SLAVE_CORE_WRITE : SLAVE_CORE_WAIT;
          else
            slave_state <= SLAVE_IDLE;
        end
        SLAVE_CORE_WRITE: begin
          slave_state <= core_in_reset ? SLAVE_ERROR_FIRST : SLAVE_CORE_WAIT;
        end
        SLAVE_CORE_WAIT: begin
          if (core_in_reset)
            slave_state <= SLAVE_ERROR_FIRST;
          else if (acknowledge_arrived)
            slave_state <= SLAVE_IDLE;
        end
        default: begin
          slave_state <= SLAVE_ERROR_SECOND;
        end
      endcase
    end
  end

  // Data phase selects, taken with the address phase
  always @(posedge hclk) begin
    if (!hresetn) begin
      write_config <= 1'b0;
      write_marker <= 1'b0;
      write_hstatus <= 1'b0;
      read_config <= 1'b0;
      read_marker <= 1'b0;
      read_hstatus <= 1'b0;
      read_core <= 1'b0;
    end else if (hready) begin
      write_config <= accepted & hwrite & select_config;
      write_marker <= accepted & hwrite & select_marker;
      write_hstatus <= accepted & hwrite & select_hstatus;
      read_config <= accepted & ~hwrite & select_config;
      read_marker <= accepted & ~hwrite & select_marker;
      read_hstatus <= accepted & ~hwrite & select_hstatus;
      read_core <= issue_read;
    end
  end

  // hclk registers
  always @(posedge hclk) begin
    if (!hresetn) begin
      config_lms_enable <= 4'd0;
      config_mu <= MU_DEFAULT;
      config_marker <= MARKER_DEFAULT;
      core_reset_seen <= 1'b0;
    end else begin
      if (write_config) begin
        config_lms_enable <= hwdata[3:0];
        config_mu <= hwdata[11:8];
      end
      if (write_marker)
        config_marker <= hwdata;
      core_reset_seen <= core_in_reset | (core_reset_seen & ~(write_hstatus & hwdata[1]));
    end
  end

  // Request to the core
  always @(posedge hclk) begin
    if (accepted & core_side) begin
      request_address <= word;
      request_write <= hwrite;
    end
    if (slave_state == SLAVE_CORE_WRITE) begin
      request_data <= (request_address == APPLY_WORD) ? config_marker : hwdata;
      request_config <= {config_mu, config_lms_enable};
    end
  end

  // A reset returns the toggle to zero, which the core would take as a new request. The held valid bit falls at
  // the same edge, so the core sees it low and drops that request.
  always @(posedge hclk) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
      request_valid <= 1'b0;
    end else if (issue_read | issue_write) begin
      request_toggle <= ~request_toggle;
      request_valid <= 1'b1;
    end
  end

  // Acknowledge from the core
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .rst (~hresetn),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  always @(posedge hclk) begin
    if (!hresetn)
      acknowledge_seen <= 1'b0;
    else
      acknowledge_seen <= acknowledge_sync;
  end

  always @(posedge hclk) begin
    if ((slave_state == SLAVE_CORE_WAIT) & acknowledge_arrived)
      read_response <= response_data;
  end

  // Read data
  assign hrdata = ({32{read_config}} & {20'd0, config_mu, 4'd0, config_lms_enable})
                | ({32{read_marker}} & config_marker)
                | ({32{read_hstatus}} & {30'd0, core_reset_seen, core_in_reset})
                | ({32{read_core}} & read_response);

  // core_clk side

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .rst (host_reset),
    .d   (request_toggle),
    .q   (request_sync)
  );

  wire bridge_idle = bridge_state == BRIDGE_IDLE;
  wire request_arrived = bridge_idle & (request_sync ^ request_seen);

  // Decode of the taken request
  wire local_apply        = access_address == APPLY_WORD;
  wire local_status       = access_address == STATUS_WORD;
  wire local_sticky       = access_address == STICKY_WORD;
  wire local_symbol_count = access_address == SYMBOL_COUNT_WORD;
  wire local_lms_symbol   = access_address == LMS_SYMBOL_WORD;
  wire local_access = local_apply | local_status | local_sticky | local_symbol_count | local_lms_symbol;

  wire decode = (bridge_state == BRIDGE_DECODE) & request_live;
  wire local_done = decode & local_access;
  wire access_finished = (bridge_state == BRIDGE_ACCESS) & access_done;
  wire complete = ~core_rst & (local_done | access_finished);

  wire [31:0] status_word = {22'd0, lms_pending, copy_busy, switch_pending, 3'd0, locked};
  wire [31:0] local_read = ({32{local_status}} & status_word)
                         | ({32{local_sticky}} & {28'd0, sticky[2], 1'b0, sticky[1:0]})
                         | ({32{local_symbol_count}} & symbol_count)
                         | ({32{local_lms_symbol}} & lms_symbol);

  // During a core reset we follow the request toggle without answering, so that a request lost in the reset
  // ends with ERROR on the hclk side. Only an hclk reset clears the acknowledge, because clearing it here could
  // look like an answer to a waiting transfer.
  always @(posedge core_clk) begin
    if (host_reset)
      request_seen <= 1'b0;
    else if (core_rst | bridge_idle)
      request_seen <= request_sync;
  end

  always @(posedge core_clk) begin
    if (host_reset)
      acknowledge_toggle <= 1'b0;
    else if (complete)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  // Bridge state
  always @(posedge core_clk) begin
    if (host_reset | core_rst) begin
      bridge_state <= BRIDGE_IDLE;
    end else begin
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (request_arrived)
            bridge_state <= BRIDGE_DECODE;
        end
        BRIDGE_DECODE: begin
          bridge_state <= (request_live & ~local_access) ? BRIDGE_ACCESS : BRIDGE_IDLE;
        end
        default: begin
          if (access_done)
            bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Held request, taken when the toggle arrives
  always @(posedge core_clk) begin
    if (request_arrived) begin
      request_live <= request_valid;
      access_address <= request_address;
      access_write <= request_write;
      access_write_data <= request_data;
      access_config <= request_config;
    end
  end

  always @(posedge core_clk) begin
    if (host_reset | core_rst)
      access_request <= 1'b0;
    else if (decode & ~local_access)
      access_request <= 1'b1;
    else if (access_done)
      access_request <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (local_done)
      response_data <= local_read;
    else if (access_finished)
      response_data <= access_read_data;
  end

  // Working copy of the configuration
  always @(posedge core_clk) begin
    config_reset <= core_rst;
    config_update <= core_rst | (local_done & local_apply);
    if (core_rst)
      lms_apply <= 1'b0;
    else
      lms_apply <= config_update & ~config_reset;
  end

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_update),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always @(posedge config_clock) begin
    if (config_reset) begin
      marker <= MARKER_DEFAULT;
      lms_enable <= 4'd0;
      lms_mu <= MU_DEFAULT;
    end else begin
      marker <= access_write_data;
      lms_enable <= access_config[3:0];
      lms_mu <= access_config[7:4];
    end
  end

  // Sticky status; an event in the cycle of its clear keeps the bit set
  // STICKY bit 2 is reserved, so dry sits in bit 3
  wire [2:0] sticky_clear = {3{local_done & local_sticky & access_write}} & {access_write_data[3], access_write_data[1:0]};

  always @(posedge core_clk) begin
    if (core_rst)
      sticky <= 3'd0;
    else
      sticky <= sticky_events | (sticky & ~sticky_clear);
  end

  // Symbols since the last lock
  wire lock_start = locked & ~locked_previous;

  always @(posedge core_clk) begin
    if (core_rst) begin
      locked_previous <= 1'b0;
      symbol_count <= 32'd0;
    end else begin
      locked_previous <= locked;
      symbol_count <= (lock_start ? 32'd0 : symbol_count) + {31'd0, advance};
    end
  end

endmodule
