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

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // A gate-level netlist renames the wrapper's macro instance (\u_buf_hi.u_macro), so a target path is matched
    // by its bank instance and its wrapper's name only.
    function automatic bit targeted(input string target);
        string bank;
        string wrapper;
        if (target == "")
            return 1'b0;
        for (int i = 0; i + 7 <= target.len(); i++)
            if (target.substr(i, i + 5) == "u_bank")
                bank = target.substr(i, i + 7);
        wrapper = contains(target, "u_buf_hi") ? "buf_hi" : "buf_lo";
        return contains(my_path, bank) && contains(my_path, wrapper);
    endfunction

    // planted faults for the BIST runs
    always @* begin
        stuck_one = 64'd0;
        forced_mask = wmask_in;
        if (targeted(mshr_fault_pkg::fault_macro)) begin
            if (mshr_fault_pkg::fault_bit >= 0)
                stuck_one[mshr_fault_pkg::fault_bit] = 1'b1;
            if (mshr_fault_pkg::fault_byte_enable >= 0)
                forced_mask[mshr_fault_pkg::fault_byte_enable*8 +: 8] = 8'hff;
        end
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~forced_mask) | (wdata_in & forced_mask);
        if (wen_in && targeted(mshr_fault_pkg::alias_macro) && waddr_in == 6'(mshr_fault_pkg::alias_row))
            mem[waddr_in ^ 6'd1] <= (mem[waddr_in ^ 6'd1] & ~forced_mask) | (wdata_in & forced_mask);
    end

    // read returns the row as it was before a write in the same cycle
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in] | stuck_one;
    end

endmodule
