def pytest_configure(config):
    config.addinivalue_line("markers", "gate: simulation of the chip's netlist, named by GATE_NETLIST, up to four minutes each")
