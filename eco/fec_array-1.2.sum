2c17a1e598ee4b713e7267c922f43576
