8c0ad333cf888689953eab00a74bd11f
