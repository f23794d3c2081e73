// Timing exception assertions
