# A buffer pair is added after extraction, the first driving the second, so
# the first is a driver with a load and no parasitics, and the second a
# driver without a load.
make_instance flat_test_driver BUFx2_ASAP7_75t_R
make_instance flat_test_load BUFx2_ASAP7_75t_R
make_net flat_test_net
connect_pin flat_test_net flat_test_driver/Y
connect_pin flat_test_net flat_test_load/A
