46bfaf0d7bc7068d8844b31c60079910
