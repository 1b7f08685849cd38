def pytest_configure(config):
    config.addinivalue_line("markers", "gate: reads the views of a routed chip, named by HANDOFF_DIR, about a minute")
