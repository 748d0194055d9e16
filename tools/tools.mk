# tool commands
