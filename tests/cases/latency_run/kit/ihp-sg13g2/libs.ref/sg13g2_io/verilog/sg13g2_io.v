// bad kit: placeholder, never compiled
