f012edcd4c4a9c3fde5012b5b850e6f4
