module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];
    reg [63:0] stuck_one;
    reg [63:0] forced_mask;
    string     my_path;

    initial begin
        my_path = $sformatf("%m");
    end

    // planted faults for the BIST runs
    always @* begin
        stuck_one = 64'd0;
        forced_mask = wmask_in;
        if (mshr_fault_pkg::fault_macro != "" && my_path == mshr_fault_pkg::fault_macro) begin
            if (mshr_fault_pkg::fault_bit >= 0)
                stuck_one[mshr_fault_pkg::fault_bit] = 1'b1;
            if (mshr_fault_pkg::fault_byte_enable >= 0)
                forced_mask[mshr_fault_pkg::fault_byte_enable*8 +: 8] = 8'hff;
        end
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~forced_mask) | (wdata_in & forced_mask);
        if (wen_in && mshr_fault_pkg::alias_macro != "" && my_path == mshr_fault_pkg::alias_macro
            && waddr_in == 6'(mshr_fault_pkg::alias_row))
            mem[waddr_in ^ 6'd1] <= (mem[waddr_in ^ 6'd1] & ~forced_mask) | (wdata_in & forced_mask);
    end

    // read returns the row as it was before a write in the same cycle
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in] | stuck_one;
    end

endmodule
