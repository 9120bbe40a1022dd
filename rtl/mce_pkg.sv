package mce_pkg;

  localparam int KERNEL_LENGTH = 16;

  // elaboration stops on a duplicate enumeration value unless the kernel length is 8 or 16
  typedef enum logic {
    KERNEL_LENGTH_ANY = 1'b0,
    KERNEL_LENGTH_ALLOWED = (KERNEL_LENGTH == 8 || KERNEL_LENGTH == 16)
  } kernel_length_check_t;

  localparam int KERNEL_BITS = (KERNEL_LENGTH == 16) ? 4 : 3;
  localparam int INDEX_BITS = 9 - KERNEL_BITS;

  // cycles from the buffer write of a kernel's last voxel to the buffer read of its first voxel
  localparam int COEFFICIENT_LATENCY = 22;
  localparam int BUFFER_DEPTH = KERNEL_LENGTH + COEFFICIENT_LATENCY;
  localparam int POINTER_BITS = (BUFFER_DEPTH > 32) ? 6 : 5;

endpackage
