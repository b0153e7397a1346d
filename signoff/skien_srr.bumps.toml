[power]
