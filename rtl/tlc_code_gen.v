// ---------------------------------------------------------------------------
// tlc_code_gen.v : code generator of one transmitter
// ---------------------------------------------------------------------------
module tlc_code_gen (
    input  wire        clk,
    input  wire        rst_n,

    // frame control
    input  wire        reload,
    input  wire        transmit,
    input  wire        in_length,

    // seeds
    input  wire [22:0] seed_a,
    input  wire [28:0] seed_b,
    input  wire [30:0] seed_c,
    input  wire [5:0]  seed_s,

    // chip register
    output reg         code_chip,
    output reg         code_active
);

    // LFSRs A, B, C and selector S
    reg [22:0] lfsr_a;
    reg [28:0] lfsr_b;
    reg [30:0] lfsr_c;
    reg [5:0]  lfsr_s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr_a <= 23'd0;
            lfsr_b <= 29'd0;
            lfsr_c <= 31'd0;
            lfsr_s <= 6'd0;
        end else if (reload) begin
            lfsr_a <= seed_a;
            lfsr_b <= seed_b;
            lfsr_c <= seed_c;
            lfsr_s <= seed_s;
        end else begin
            lfsr_a <= {lfsr_a[21:0], lfsr_a[22] ^ lfsr_a[17]};
            lfsr_b <= {lfsr_b[27:0], lfsr_b[28] ^ lfsr_b[26]};
            lfsr_c <= {lfsr_c[29:0], lfsr_c[30] ^ lfsr_c[27]};
            lfsr_s <= {lfsr_s[4:0], lfsr_s[5] ^ lfsr_s[4]};
        end
    end

    // encoded majority functions 0 to 63, by truth table
    reg [7:0] truth;

    always @(*) begin
        case (lfsr_s)
            6'd0:  truth = 8'h0F;
            6'd1:  truth = 8'h17;
            6'd2:  truth = 8'h1B;
            6'd3:  truth = 8'h1D;
            6'd4:  truth = 8'h1E;
            6'd5:  truth = 8'h27;
            6'd6:  truth = 8'h2B;
            6'd7:  truth = 8'h2D;
            6'd8:  truth = 8'h2E;
            6'd9:  truth = 8'h33;
            6'd10: truth = 8'h35;
            6'd11: truth = 8'h36;
            6'd12: truth = 8'h39;
            6'd13: truth = 8'h3A;
            6'd14: truth = 8'h3C;
            6'd15: truth = 8'h47;
            6'd16: truth = 8'h4B;
            6'd17: truth = 8'h4D;
            6'd18: truth = 8'h4E;
            6'd19: truth = 8'h53;
            6'd20: truth = 8'h55;
            6'd21: truth = 8'h56;
            6'd22: truth = 8'h59;
            6'd23: truth = 8'h5A;
            6'd24: truth = 8'h5C;
            6'd25: truth = 8'h63;
            6'd26: truth = 8'h65;
            6'd27: truth = 8'h66;
            6'd28: truth = 8'h69;
            6'd29: truth = 8'h6A;
            6'd30: truth = 8'h6C;
            6'd31: truth = 8'h71;
            6'd32: truth = 8'h72;
            6'd33: truth = 8'h74;
            6'd34: truth = 8'h78;
            6'd35: truth = 8'h87;
            6'd36: truth = 8'h8B;
            6'd37: truth = 8'h8D;
            6'd38: truth = 8'h8E;
            6'd39: truth = 8'h93;
            6'd40: truth = 8'h95;
            6'd41: truth = 8'h96;
            6'd42: truth = 8'h99;
            6'd43: truth = 8'h9A;
            6'd44: truth = 8'h9C;
            6'd45: truth = 8'hA3;
            6'd46: truth = 8'hA5;
            6'd47: truth = 8'hA6;
            6'd48: truth = 8'hA9;
            6'd49: truth = 8'hAA;
            6'd50: truth = 8'hAC;
            6'd51: truth = 8'hB1;
            6'd52: truth = 8'hB2;
            6'd53: truth = 8'hB4;
            6'd54: truth = 8'hB8;
            6'd55: truth = 8'hC3;
            6'd56: truth = 8'hC5;
            6'd57: truth = 8'hC6;
            6'd58: truth = 8'hC9;
            6'd59: truth = 8'hCA;
            6'd60: truth = 8'hCC;
            6'd61: truth = 8'hD1;
            6'd62: truth = 8'hD2;
            6'd63: truth = 8'hD4;
        endcase
    end

    // chip register
    wire [2:0] index;

    assign index = {lfsr_a[22], lfsr_b[28], lfsr_c[30]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_chip   <= 1'b0;
            code_active <= 1'b0;
        end else begin
            code_chip   <= truth[index];
            code_active <= transmit & in_length;
        end
    end

endmodule
