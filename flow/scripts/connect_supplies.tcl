# cells that repair added get their supplies before the database is saved
global_connect
