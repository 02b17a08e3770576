// No include guard: every module that includes this file needs its own copy
// of the localparam.

// accumulator banks per mac, 1 or 2
localparam ACC_BANKS = 2;
