// ============================================================================
// config_port.sv : register port flops and four-phase handshake
// ============================================================================

module config_port (
    input  logic        clk,
    input  logic        reset,

    // Register port
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Access to the core
    output logic        access_request,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic        access_acknowledge,
    input  logic [31:0] access_read_data,
    input  logic        core_running
);

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        ACKNOWLEDGE,
        SUSPENDED,
        RETIRE
    } port_state_t;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    logic acknowledge_sync;
    logic running_sync;

    synchronizer u_acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (access_acknowledge),
        .sync_out (acknowledge_sync)
    );

    synchronizer u_running_sync (
        .clk      (clk),
        .reset    (reset),
        .async_in (core_running),
        .sync_out (running_sync)
    );

    // ========================================================================
    // Port flops
    // ========================================================================

    // Write, address and data follow the port while idle and are held from the
    // start of an access, a cycle after the request was seen, so they are
    // stable before the request level rises.
    logic        request_port;
    port_state_t state;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_port <= 1'b0;
        end else begin
            request_port <= cfg_req;
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            access_write      <= cfg_write;
            access_address    <= cfg_addr;
            access_write_data <= cfg_wdata;
        end
    end

    // ========================================================================
    // Handshake
    // ========================================================================

    // The request level is held until the read data is captured and the
    // requester has dropped cfg_req. A core reset seen before the acknowledge
    // drops the level so that the core runs the access again from the start.
    // A core reset seen after it withdraws cfg_ack and drops the level, which
    // lets the core run again, and cfg_ack is raised once more with the data
    // already captured if the requester still holds cfg_req.
    always_ff @(posedge clk) begin
        if (reset) begin
            state          <= IDLE;
            access_request <= 1'b0;
            cfg_ack        <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_port & running_sync & ~acknowledge_sync) begin
                        state          <= REQUEST;
                        access_request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (!running_sync) begin
                        state          <= RETIRE;
                        access_request <= 1'b0;
                    end else if (acknowledge_sync) begin
                        if (request_port) begin
                            state   <= ACKNOWLEDGE;
                            cfg_ack <= 1'b1;
                        end else begin
                            state          <= RETIRE;
                            access_request <= 1'b0;
                        end
                    end
                end
                ACKNOWLEDGE: begin
                    if (!request_port) begin
                        state          <= RETIRE;
                        access_request <= 1'b0;
                        cfg_ack        <= 1'b0;
                    end else if (!running_sync) begin
                        state          <= SUSPENDED;
                        access_request <= 1'b0;
                        cfg_ack        <= 1'b0;
                    end
                end
                SUSPENDED: begin
                    if (!request_port) begin
                        state <= RETIRE;
                    end else if (running_sync & ~acknowledge_sync) begin
                        state   <= ACKNOWLEDGE;
                        cfg_ack <= 1'b1;
                    end
                end
                RETIRE: begin
                    if (running_sync & ~acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Read data, captured once the acknowledge is seen
    always_ff @(posedge clk) begin
        if ((state == REQUEST) & running_sync & acknowledge_sync & request_port) begin
            cfg_rdata <= access_read_data;
        end
    end

endmodule
